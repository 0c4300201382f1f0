--- a/rtl/pdcch.sv
+++ b/rtl/pdcch.sv
@@ -143,6 +143,18 @@
     logic [7:0]           llr_rd_addr;
     logic [255:0]         llr_rdata;
 
+    // Clock gating
+    logic                 clock_on;
+    logic                 core_busy;
+    logic                 run_clk;
+    logic                 idle_enable;
+    logic                 writer_active;
+    logic                 pilot_active;
+    logic                 seq_active;
+    logic [LANES-1:0]     lane_active;
+    logic                 reest_active;
+    logic                 llr_active;
+
     assign scan_out = '0;
 
     // Reset synchronizers
@@ -150,14 +162,34 @@
         .clk      (core_clk),
         .rst_n_in (core_rst_n),
         .port_rst (core_port_rst),
-        .rst      (core_rst)
+        .rst      (core_rst),
+        .clock_on (clock_on)
     );
 
     reset_sync u_reg_rst_sync (
         .clk      (reg_clk),
         .rst_n_in (reg_rst_n),
         .port_rst (reg_port_rst),
-        .rst      (reg_rst)
+        .rst      (reg_rst),
+        .clock_on ()
+    );
+
+    // Stop the core while it holds no job. The register file, the reset synchronizers and this enable stay
+    // on core_clk, so that a doorbell opens the gate for the edge at which the sequencer takes it. The units'
+    // activity is registered: none of it can start while the gate is closed, so the register's cycle of lag
+    // only adds a closing edge.
+    always_ff @(posedge core_clk) begin
+        core_busy <= seq_active || writer_active || pilot_active || (lane_active != '0) || reest_active
+                     || llr_active;
+    end
+
+    assign idle_enable = clock_on || job_queued || core_busy;
+
+    clock_gate u_idle_gate (
+        .clk         (core_clk),
+        .enable      (idle_enable),
+        .test_enable (scan_en),
+        .gated_clk   (run_clk)
     );
 
     // Register port
@@ -215,9 +247,11 @@
 
     // Load side
     pdcch_grid_writer u_writer (
-        .clk         (core_clk),
+        .clk         (run_clk),
         .rst         (core_rst),
         .port_rst    (core_port_rst),
+        .test_enable (scan_en),
+        .clock_on    (clock_on),
         .fft_valid   (fft_valid),
         .fft_data    (fft_data),
         .fft_index   (fft_index),
@@ -242,12 +276,15 @@
         .pilot_num   (pilot_num),
         .grid_wr_en  (writer_wr_en),
         .grid_addr   (writer_addr),
-        .grid_wdata  (writer_wdata)
+        .grid_wdata  (writer_wdata),
+        .active      (writer_active)
     );
 
     pdcch_pilot_est u_pilot (
-        .clk          (core_clk),
+        .clk          (run_clk),
         .rst          (core_rst),
+        .test_enable  (scan_en),
+        .clock_on     (clock_on),
         .prep_start   (prep_start),
         .groups       (set_groups),
         .duration     (set_duration),
@@ -257,6 +294,7 @@
         .first_symbol (set_first_symbol),
         .prep_done    (pilot_prep_done),
         .load_start   (load_start),
+        .loading      (loading),
         .beat_take    (beat_take),
         .beat_dmrs    (beat_dmrs),
         .pilot_valid  (pilot_valid),
@@ -265,7 +303,8 @@
         .pilot_num    (pilot_num),
         .est_wr_en    (pilot_wr_en),
         .est_addr     (pilot_addr),
-        .est_wdata    (pilot_wdata)
+        .est_wdata    (pilot_wdata),
+        .active       (pilot_active)
     );
 
     // Pass sequencer
@@ -273,8 +312,10 @@
         .LANES         (LANES),
         .SELECT_COPIES (SELECT_COPIES)
     ) u_seq (
-        .clk              (core_clk),
+        .clk              (run_clk),
         .rst              (core_rst),
+        .test_enable      (scan_en),
+        .clock_on         (clock_on),
         .job_queued       (job_queued),
         .set_groups       (set_groups),
         .set_duration     (set_duration),
@@ -323,7 +364,8 @@
         .reest_final      (reest_final),
         .reest_set_b      (reest_set_b),
         .llr_valid        (llr_valid),
-        .llr_final        (llr_final)
+        .llr_final        (llr_final),
+        .active           (seq_active)
     );
 
     // Element lanes, each on its own gated clock; the gate stays open
@@ -339,9 +381,11 @@
         logic [1:0]  sum_dmrs;
         logic        sum_pilot;
 
+        assign lane_active[i] = lanes_on || eq_busy || demap_busy || clock_on;
+
         clock_gate u_clock_gate (
-            .clk         (core_clk),
-            .enable      (lanes_on || eq_busy || demap_busy || core_rst),
+            .clk         (run_clk),
+            .enable      (lane_active[i]),
             .test_enable (scan_en),
             .gated_clk   (lane_clk)
         );
@@ -395,8 +439,10 @@
     pdcch_reest #(
         .LANES (LANES)
     ) u_reest (
-        .clk         (core_clk),
+        .clk         (run_clk),
         .rst         (core_rst),
+        .test_enable (scan_en),
+        .clock_on    (clock_on),
         .in_valid    (reest_valid),
         .in_first    (reest_first),
         .in_last     (reest_last),
@@ -407,16 +453,19 @@
         .est_wr_en   (reest_wr_en),
         .est_wr_addr (reest_addr),
         .est_wr_data (reest_wdata),
-        .done        (reest_done)
+        .done        (reest_done),
+        .active      (reest_active)
     );
 
     // LLR output and east port
     pdcch_llr_out #(
         .LANES (LANES)
     ) u_llr_out (
-        .clk         (core_clk),
+        .clk         (run_clk),
         .rst         (core_rst),
         .port_rst    (core_port_rst),
+        .test_enable (scan_en),
+        .clock_on    (clock_on),
         .start       (llr_start),
         .start_tag   (llr_tag),
         .start_words (llr_words),
@@ -437,19 +486,21 @@
         .dec_ready   (dec_ready),
         .job_done    (job_done),
         .draining    (draining),
-        .set_written (llr_set_written)
+        .set_written (llr_set_written),
+        .active      (llr_active)
     );
 
     // Element grid: the writer during the load, the passes after it
     for (genvar j = 0; j < 8; j++) begin : g_grid
         sram_256x64 u_grid_ram (
-            .clk    (core_clk),
-            .rd_en  (grid_rd_en[j]),
-            .wr_en  (writer_wr_en[j]),
-            .addr   (writer_wr_en[j] ? writer_addr[8 * j +: 8] : grid_rd_addr[8 * j +: 8]),
-            .wdata  (writer_wdata[64 * j +: 64]),
-            .rdata  (grid_rdata[64 * j +: 64]),
-            .rvalid ()
+            .clk         (run_clk),
+            .test_enable (scan_en),
+            .rd_en       (grid_rd_en[j]),
+            .wr_en       (writer_wr_en[j]),
+            .addr        (writer_wr_en[j] ? writer_addr[8 * j +: 8] : grid_rd_addr[8 * j +: 8]),
+            .wdata       (writer_wdata[64 * j +: 64]),
+            .rdata       (grid_rdata[64 * j +: 64]),
+            .rvalid      ()
         );
     end
 
@@ -471,13 +522,14 @@
         assign read_addr = (j % 2 == 0) ? est_rd_addr_even : est_rd_addr_odd;
 
         sram_256x64 u_est_ram (
-            .clk    (core_clk),
-            .rd_en  (est_rd_en[j]),
-            .wr_en  (write),
-            .addr   (write ? write_addr : read_addr),
-            .wdata  (write_data),
-            .rdata  (read_data),
-            .rvalid ()
+            .clk         (run_clk),
+            .test_enable (scan_en),
+            .rd_en       (est_rd_en[j]),
+            .wr_en       (write),
+            .addr        (write ? write_addr : read_addr),
+            .wdata       (write_data),
+            .rdata       (read_data),
+            .rvalid      ()
         );
 
         assign est_rdata[64 * j +: 64] = read_data;
@@ -486,13 +538,14 @@
     // LLR sets 0 (banks 0, 1) and 1 (banks 2, 3)
     for (genvar j = 0; j < 4; j++) begin : g_llr
         sram_256x64 u_llr_ram (
-            .clk    (core_clk),
-            .rd_en  (llr_rd_en[j]),
-            .wr_en  (llr_wr_en[j]),
-            .addr   (llr_wr_en[j] ? llr_wr_addr : llr_rd_addr),
-            .wdata  (llr_wr_data),
-            .rdata  (llr_rdata[64 * j +: 64]),
-            .rvalid ()
+            .clk         (run_clk),
+            .test_enable (scan_en),
+            .rd_en       (llr_rd_en[j]),
+            .wr_en       (llr_wr_en[j]),
+            .addr        (llr_wr_en[j] ? llr_wr_addr : llr_rd_addr),
+            .wdata       (llr_wr_data),
+            .rdata       (llr_rdata[64 * j +: 64]),
+            .rvalid      ()
         );
     end
 
--- a/rtl/pdcch_grid_writer.sv
+++ b/rtl/pdcch_grid_writer.sv
@@ -4,6 +4,8 @@
     input  logic         clk,
     input  logic         rst,
     input  logic         port_rst,
+    input  logic         test_enable,
+    input  logic         clock_on,
     input  logic         fft_valid,
     input  logic [95:0]  fft_data,
     input  logic [11:0]  fft_index,
@@ -28,7 +30,8 @@
     output logic [8:0]   pilot_num,
     output logic [7:0]   grid_wr_en,
     output logic [63:0]  grid_addr,
-    output logic [511:0] grid_wdata
+    output logic [511:0] grid_wdata,
+    output logic         active
 );
 
     localparam logic [3:0] PHASE_IDLE = 4'd0;
@@ -120,14 +123,29 @@
         return count;
     endfunction
 
+    logic         unit_clk;
+
+    // Clock the unit while it prepares, while the west port is open and while writes leave. The pin
+    // captures then hold stale beats, which are never accepted because the port was closed before.
+    assign active = clock_on || prep_start || load_start || ((phase != PHASE_IDLE) && (phase != PHASE_READY))
+                    || loading || fft_ready || capture_ready || index_error || (write_pair != '0) || pilot_valid
+                    || final_write || load_done;
+
+    clock_gate u_unit_gate (
+        .clk         (clk),
+        .enable      (active),
+        .test_enable (test_enable),
+        .gated_clk   (unit_clk)
+    );
+
     // Capture west beats at the pins, qualify them after
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         capture_valid <= fft_valid;
         capture_data <= fft_data;
         capture_index <= fft_index;
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             capture_ready <= 1'b0;
         end else begin
@@ -147,7 +165,7 @@
     assign closing = capture_ready && !fft_ready;
     assign final_beat = closing && take;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (port_rst || rst) begin
             fft_ready <= 1'b0;
         end else if (load_start || (closing && !take)) begin
@@ -158,7 +176,7 @@
     end
 
     // Expected index
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             expected <= '0;
             started <= 1'b0;
@@ -171,7 +189,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             index_error <= 1'b0;
         end else begin
@@ -183,7 +201,7 @@
     assign dividing = (phase == PHASE_COLUMNS) || (phase == PHASE_SHIFT) || (phase == PHASE_ORIGIN);
     assign divide_done = ({3'b0, divisor} > remainder);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             phase <= PHASE_IDLE;
         end else if (prep_start) begin
@@ -209,7 +227,7 @@
     // Job shape
     assign bundle_size = interleaved ? l_code : 2'd2;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (prep_start) begin
             group_count <= count_groups(groups);
             bundle_code <= (bundle_size == 2'd0) ? SIZE_2 : (bundle_size == 2'd1) ? SIZE_3 : SIZE_6;
@@ -229,7 +247,7 @@
     end
 
     // Bundles per symbol and the last two beat indexes
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (phase == PHASE_SIZE) begin
             case (block_code)
                 SIZE_1: bundles <= 6'({group_count, 2'b0}) + 6'({group_count, 1'b0});
@@ -245,7 +263,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (phase == PHASE_TOTAL) begin
             final_index <= {group_symbols, 6'b0} + {3'b0, group_symbols, 3'b0} - 11'd2;
             penultimate_index <= {group_symbols, 6'b0} + {3'b0, group_symbols, 3'b0} - 11'd4;
@@ -263,7 +281,7 @@
         endcase
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (phase == PHASE_TOTAL) begin
             remainder <= {3'b0, bundles};
             quotient <= '0;
@@ -279,13 +297,13 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (phase == PHASE_COLUMNS && divide_done) begin
             columns <= quotient[5:0];
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (phase == PHASE_ORIGIN && divide_done) begin
             column_origin <= remainder[5:0];
             row_origin <= quotient[2:0];
@@ -320,7 +338,7 @@
 
     // Next segment's first position, two stages ahead of its use, which
     // is safe because every segment holds at least six beats.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (!loading) begin
             next_x <= x_origin;
             next_offset <= '0;
@@ -341,12 +359,12 @@
         endcase
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         next_position <= next_x_start + {3'b0, next_offset};
     end
 
     // Position counters
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             beats_left <= '0;
             bundles_left <= '0;
@@ -361,7 +379,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (load_start) begin
             position <= next_position;
             column <= column_origin;
@@ -387,7 +405,7 @@
 
     // Grid and pilot writes. The pilot is element 1 of a beat whose position
     // is a multiple of 4.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             write_pair <= '0;
             pilot_valid <= 1'b0;
@@ -397,7 +415,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         write_addr <= position[10:3];
         write_pilot_half <= position[2];
         write_even <= capture_data[47:0];
@@ -422,7 +440,7 @@
 
     // Load window, closed one cycle after the last grid write so that the
     // pilot estimator's write is out as well
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             final_write <= 1'b0;
             load_done <= 1'b0;
@@ -432,14 +450,14 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (!rst) begin
             assert (!load_start || prep_done)
             else $error("pdcch_grid_writer: load started before the preparation was done");
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             loading <= 1'b0;
         end else if (load_start) begin
--- a/rtl/pdcch_llr_out.sv
+++ b/rtl/pdcch_llr_out.sv
@@ -6,6 +6,8 @@
     input  logic                clk,
     input  logic                rst,
     input  logic                port_rst,
+    input  logic                test_enable,
+    input  logic                clock_on,
 
     // Pass 3 hand-over
     input  logic                start,
@@ -36,7 +38,8 @@
     input  logic                dec_ready,
     output logic                job_done,
     output logic                draining,
-    output logic                set_written
+    output logic                set_written,
+    output logic                active
 );
 
     localparam int DEPTH = 4;
@@ -113,8 +116,45 @@
     logic [3:0]              hold_tag;
     logic                    hold_last;
 
+    logic                    pack_enable;
+    logic                    pack_clk;
+    logic                    drain_busy;
+    logic                    drain_tail;
+    logic                    drain_clk;
+
+    // Clock the packer from a group's arrival until its last word write
+    assign pack_enable = clock_on || in_valid || (mark_valid != '0) || group_valid || flush || (wr_en != '0);
+
+    clock_gate u_pack_gate (
+        .clk         (clk),
+        .enable      (pack_enable),
+        .test_enable (test_enable),
+        .gated_clk   (pack_clk)
+    );
+
+    // Clock the drain while a set holds words, a read is in flight or the port holds a word. The port
+    // register follows the read data of the bank under the flight pipeline even while dec_valid is low, so
+    // the gate stays open until that bank has settled and for one edge after.
+    assign drain_busy = clock_on || (set_ready != '0) || (set_full != '0) || (flight != '0)
+                        || (queue_count != '0) || dec_valid || job_done
+                        || (flight_bank[0] != {read_set, drain_index[0]}) || (flight_bank[1] != flight_bank[0])
+                        || (flight_bank[2] != flight_bank[1]);
+
+    always_ff @(posedge clk) begin
+        drain_tail <= drain_busy;
+    end
+
+    clock_gate u_drain_gate (
+        .clk         (clk),
+        .enable      (drain_busy || drain_tail),
+        .test_enable (test_enable),
+        .gated_clk   (drain_clk)
+    );
+
+    assign active = pack_enable || drain_busy || drain_tail || start;
+
     // Delay the marks
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clk) begin
         if (rst) begin
             mark_valid <= '0;
         end else begin
@@ -122,7 +162,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clk) begin
         mark_final <= {mark_final[8:0], in_final};
         mark_pilot[0] <= in_pilot;
         for (int s = 1; s < 10; s++) begin
@@ -144,7 +184,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clk) begin
         if (rst) begin
             group_valid <= 1'b0;
         end else begin
@@ -152,7 +192,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clk) begin
         group_final <= mark_final[9];
         for (int k = 0; k < LANES; k++) begin
             group_llr[k] <= packed_llr[k];
@@ -181,7 +221,7 @@
     assign word = flush ? {16'b0, pending[2], pending[1], pending[0]}
                         : {merged[3], merged[2], merged[1], merged[0]};
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clk) begin
         if (rst) begin
             fill <= '0;
             flush <= 1'b0;
@@ -202,7 +242,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clk) begin
         for (int k = 0; k < 3; k++) begin
             if (flush) begin
                 pending[k] <= '0;
@@ -261,7 +301,7 @@
                                              < 4'(DEPTH));
     assign drain_last = (drain_index == set_words[read_set] - 9'd1);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         if (rst) begin
             drain_index <= '0;
             read_set <= 1'b0;
@@ -277,7 +317,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         rd_addr <= drain_index[8:1];
         flight_bank[0] <= {read_set, drain_index[0]};
         flight_tag[0] <= set_tag[read_set];
@@ -303,7 +343,7 @@
     // Keep the tag port at a known value until a word arrives
     assign next_tag = head_valid ? head_tag : dec_tag;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         if (arrive) begin
             queue_data[queue_write] <= arrive_data;
             queue_tag[queue_write] <= flight_tag[2];
@@ -323,7 +363,7 @@
     assign hold_tag = dec_valid ? dec_tag : next_tag;
     assign hold_last = dec_valid ? out_last : head_last;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         if (rst) begin
             queue_write <= '0;
             queue_read <= '0;
@@ -336,7 +376,7 @@
     end
 
     // Port register
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         if (port_rst || rst) begin
             dec_valid <= 1'b0;
             dec_tag <= '0;
@@ -346,12 +386,12 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         dec_data <= dec_ready ? head_data : hold_data;
         out_last <= dec_ready ? head_last : hold_last;
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge drain_clk) begin
         if (rst) begin
             job_done <= 1'b0;
         end else begin
--- a/rtl/pdcch_pilot_est.sv
+++ b/rtl/pdcch_pilot_est.sv
@@ -3,6 +3,8 @@
 module pdcch_pilot_est (
     input  logic        clk,
     input  logic        rst,
+    input  logic        test_enable,
+    input  logic        clock_on,
     input  logic        prep_start,
     input  logic [15:0] groups,
     input  logic [1:0]  duration,
@@ -12,6 +14,7 @@
     input  logic [3:0]  first_symbol,
     output logic        prep_done,
     input  logic        load_start,
+    input  logic        loading,
     input  logic        beat_take,
     output logic [1:0]  beat_dmrs,
     input  logic        pilot_valid,
@@ -20,7 +23,8 @@
     input  logic [8:0]  pilot_num,
     output logic [1:0]  est_wr_en,
     output logic [7:0]  est_addr,
-    output logic [63:0] est_wdata
+    output logic [63:0] est_wdata,
+    output logic        active
 );
 
     localparam logic [2:0] PHASE_IDLE = 3'd0;
@@ -111,7 +115,25 @@
     endfunction
 
     // Prepare phases
-    always_ff @(posedge clk) begin
+    logic        unit_clk;
+
+    // Clock the unit while it prepares, while the engine can move, while the west port loads and while pilots
+    // arrive. READY and LOAD hold their state once the engine has stalled on a full next group. The terms are
+    // registers only, a superset of the cycles in which a register changes, so that the gate's enable is early.
+    assign active = clock_on || prep_start || load_start || loading || (phase == PHASE_BASE)
+                    || (phase == PHASE_MULT) || (phase == PHASE_SEED) || (phase == PHASE_JUMP)
+                    || (phase == PHASE_FIRST) || ((phase == PHASE_READY || phase == PHASE_LOAD)
+                                                  && (!next_full || !group_mask[0]))
+                    || pilot_valid || (est_wr_en != '0);
+
+    clock_gate u_unit_gate (
+        .clk         (clk),
+        .enable      (active),
+        .test_enable (test_enable),
+        .gated_clk   (unit_clk)
+    );
+
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             phase <= PHASE_IDLE;
         end else if (prep_start) begin
@@ -139,7 +161,7 @@
     assign addend = (phase == PHASE_SEED) ? seed_factor : (multiplier[0] ? multiplicand : '0);
     assign product_sum = product + addend;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (prep_start) begin
             product <= 14'(first_symbol) + 14'd1;
             multiplicand <= 14'(slot);
@@ -155,7 +177,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             seed_index <= '0;
         end else if (phase == PHASE_SEED) begin
@@ -170,7 +192,7 @@
     assign jump_2 = (phase == PHASE_JUMP) && (jump_left < 11'd9) && (jump_left != '0);
     assign jump_done = (phase == PHASE_JUMP) && (jump_left == '0);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             jump_left <= '0;
         end else if (phase == PHASE_SEED) begin
@@ -188,7 +210,7 @@
     for (genvar l = 0; l < 3; l++) begin : g_symbol
         assign x2_new[l] = x2_next(x2_state[l]);
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge unit_clk) begin
             if (phase == PHASE_SEED && seed_index == 2'(l)) begin
                 x2_state[l] <= {product, n_id, 1'b0};
             end else if (jump_18) begin
@@ -201,7 +223,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (prep_start) begin
             x1_state <= 31'd1;
         end else if (jump_18) begin
@@ -215,7 +237,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (jump_done) begin
             x1_start <= x1_state;
         end
@@ -237,13 +259,13 @@
 
     assign dmrs_half = x1_state[17:0] ^ x2_half;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (prep_start) begin
             job_groups <= groups;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             group_mask <= '0;
             engine_symbol <= '0;
@@ -263,7 +285,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             next_full <= 1'b0;
         end else if (prep_start) begin
@@ -275,7 +297,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (produce && !upper_half) begin
             next_bits[17:0] <= dmrs_half;
         end
@@ -287,7 +309,7 @@
     // Follow the beats, one sequence bit per beat and 36 per group
     assign consume = load_start || (beat_take && beat_count == 6'd35);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             beat_count <= '0;
         end else if (consume) begin
@@ -297,7 +319,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (consume) begin
             group_bits <= next_bits;
         end else if (beat_take) begin
@@ -307,7 +329,7 @@
 
     assign beat_dmrs = group_bits[1:0];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (!rst) begin
             assert (!consume || next_full)
             else $error("pdcch_pilot_est: DMRS group not ready when the beats need it");
@@ -315,7 +337,7 @@
     end
 
     // Least-squares estimate write
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             est_wr_en <= '0;
         end else begin
@@ -323,7 +345,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         est_addr <= pilot_num[8:1];
         est_wdata <= {least_squares(pilot_y[47:24], pilot_dmrs), least_squares(pilot_y[23:0], pilot_dmrs)};
     end
--- a/rtl/pdcch_reest.sv
+++ b/rtl/pdcch_reest.sv
@@ -5,6 +5,8 @@
 ) (
     input  logic                clk,
     input  logic                rst,
+    input  logic                test_enable,
+    input  logic                clock_on,
 
     // Group marks, aligned with the grid read data
     input  logic                in_valid,
@@ -21,7 +23,8 @@
     output logic [3:0]          est_wr_en,
     output logic [7:0]          est_wr_addr,
     output logic [63:0]         est_wr_data,
-    output logic                done
+    output logic                done,
+    output logic                active
 );
 
     // Marks wait for the lanes, stages 2 to 7
@@ -83,8 +86,21 @@
         endcase
     endfunction
 
+    logic                unit_clk;
+
+    // Clock the unit while a group is in flight or a write is leaving
+    assign active = clock_on || in_valid || (mark_valid != '0) || valid8 || valid9 || valid10 || valid11
+                    || (est_wr_en != '0) || done;
+
+    clock_gate u_unit_gate (
+        .clk         (clk),
+        .enable      (active),
+        .test_enable (test_enable),
+        .gated_clk   (unit_clk)
+    );
+
     // Delay the marks
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             mark_valid <= '0;
         end else begin
@@ -92,7 +108,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         mark_first <= {mark_first[4:0], in_first};
         mark_last <= {mark_last[4:0], in_last};
         mark_final <= {mark_final[4:0], in_final};
@@ -113,7 +129,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             valid8 <= 1'b0;
         end else begin
@@ -121,7 +137,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         for (int c = 0; c < 4; c++) begin
             sum8[c] <= group_sum[c];
         end
@@ -135,7 +151,7 @@
     // Accumulate over the REG's groups
     assign count_next = (first8 ? 4'd0 : count9) + 4'(count8);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             valid9 <= 1'b0;
         end else begin
@@ -143,7 +159,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (valid8) begin
             for (int c = 0; c < 4; c++) begin
                 total9[c] <= (first8 ? 17'sd0 : total9[c]) + 17'(sum8[c]);
@@ -156,7 +172,7 @@
     end
 
     // Multiply by RECIP(n)
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             valid10 <= 1'b0;
         end else begin
@@ -164,7 +180,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         for (int c = 0; c < 4; c++) begin
             for (int k = 0; k < 5; k++) begin
                 part10[c][k] <= 20'(total9[c] * $signed({1'b0, recip9[3 * k +: 3]}));
@@ -175,7 +191,7 @@
     end
 
     // Sum the parts in two groups
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             valid11 <= 1'b0;
         end else begin
@@ -183,7 +199,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         for (int c = 0; c < 4; c++) begin
             lower11[c] <= (23'(part10[c][1]) <<< 3) + 23'(part10[c][0]);
             upper11[c] <= (26'(part10[c][4]) <<< 6) + (26'(part10[c][3]) <<< 3) + 26'(part10[c][2]);
@@ -199,7 +215,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         if (rst) begin
             est_wr_en <= '0;
             done <= 1'b0;
@@ -213,7 +229,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge unit_clk) begin
         est_wr_addr <= {1'b0, reg_index[7:1]};
         for (int c = 0; c < 4; c++) begin
             est_wr_data[16 * c +: 16] <= product[c][31:16];
--- a/rtl/pdcch_seq.sv
+++ b/rtl/pdcch_seq.sv
@@ -6,6 +6,8 @@
 ) (
     input  logic                 clk,
     input  logic                 rst,
+    input  logic                 test_enable,
+    input  logic                 clock_on,
 
     // Settings of the queued job
     input  logic                 job_queued,
@@ -70,7 +72,8 @@
     output logic                 reest_final,
     output logic                 reest_set_b,
     output logic                 llr_valid,
-    output logic                 llr_final
+    output logic                 llr_final,
+    output logic                 active
 );
 
     localparam int GROUPS_PER_REG = 12 / LANES;
@@ -178,6 +181,23 @@
         return count;
     endfunction
 
+    logic        pass_enable;
+    logic        pass_clk;
+
+    // Clock the pass pipeline from the issue of a group until its marks have left. A pass can start only
+    // with a loaded job or ready estimates, which keep the enable to a few registers.
+    assign pass_enable = clock_on || reading || job_loaded || est_ready || (feed_valid != '0);
+
+    clock_gate u_pass_gate (
+        .clk         (clk),
+        .enable      (pass_enable),
+        .test_enable (test_enable),
+        .gated_clk   (pass_clk)
+    );
+
+    assign active = pass_enable || prep_start || prep_taken || load_start || load_busy || grid_busy || job_loaded
+                    || (pass_num != '0) || reading || llr_start;
+
     // Prepare the queued job once the previous load is over
     assign prep_go = job_queued && !prep_taken && !load_busy;
     assign prepared = prep_taken && !prep_start && writer_prep_done && pilot_prep_done && limit_done;
@@ -358,7 +378,7 @@
     end
 
     // Parameters travel with each pass
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (start) begin
             pass_shift <= job_shift;
             pass_noise <= job_noise;
@@ -376,7 +396,7 @@
     assign segment_end = (segment_reg == job_segment_last);
     assign last_group = reg_end && (reg_index == job_last_reg);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (rst || (issue && last_group)) begin
             group <= '0;
             reg_index <= '0;
@@ -407,7 +427,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (rst) begin
             grid_rd_en <= '0;
         end else begin
@@ -419,12 +439,12 @@
 
     for (genvar b = 0; b < 8; b++) begin : g_bank_addr
         if (8 % LANES == 0) begin : g_aligned
-            always_ff @(posedge clk) begin
+            always_ff @(posedge pass_clk) begin
                 grid_rd_addr[8 * b +: 8] <= grid_word;
             end
         end else begin : g_wrapped
             // A group that wraps past bank 7 reads the lower banks one word on
-            always_ff @(posedge clk) begin
+            always_ff @(posedge pass_clk) begin
                 grid_rd_addr[8 * b +: 8] <= grid_word + 8'(3'(unsigned'(b)) < phase);
             end
         end
@@ -434,7 +454,7 @@
     // quad, passes 2 and 3 read the REG's value at its first group
     assign second_needed = !(segment_end && reg_end);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (rst) begin
             est_rd_en <= '0;
         end else if (issue && first_pass) begin
@@ -446,7 +466,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (first_pass) begin
             est_rd_addr_even <= 8'(pilot_next >> 1);
             est_rd_addr_odd <= pilot_index[8:1];
@@ -516,7 +536,7 @@
     end
 
     // Hold the marks for the read latency of the banks
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (rst) begin
             feed_valid[0] <= 1'b0;
             feed_valid[1] <= 1'b0;
@@ -528,7 +548,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         feed[0] <= feed_next;
         feed[1] <= feed[0];
         feed[2] <= feed[1];
@@ -540,7 +560,7 @@
     assign second_bank = {feed[2].set_b, !feed[2].parity};
 
     // Estimate window: pilots q - 1, q and q + 1 in pass 1, the REG's value in passes 2 and 3
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         if (feed_valid[2]) begin
             if (feed[2].advance) begin
                 est_held <= est_first;
@@ -554,7 +574,7 @@
 
     // The group's phase at the lanes' bank selects: one register for each lane and each part of the selected
     // word, so that each register drives only the multiplexers of its part and is placed beside them
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pass_clk) begin
         for (int i = 0; i < SELECT_COPIES * LANES; i++) begin
             lane_phase[3 * i +: 3] <= feed[1].phase;
         end
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -4,12 +4,14 @@
     input  logic clk,
     input  logic rst_n_in,
     output logic port_rst,
-    output logic rst
+    output logic rst,
+    output logic clock_on
 );
 
     logic stage1;
     logic stage2;
     logic stage3;
+    logic reset_held;
 
     // Assertion is synchronous as well, so these flops need no reset pin
     always_ff @(posedge clk) begin
@@ -22,4 +24,12 @@
     assign port_rst = stage2 | stage3;
     assign rst = stage3;
 
+    // Hold clock gates open through both resets. The term avoids the logic reset's net, whose buffer tree is too
+    // slow for a gate's enable.
+    always_ff @(posedge clk) begin
+        reset_held <= port_rst;
+    end
+
+    assign clock_on = stage2 | reset_held;
+
 endmodule
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module sram_256x64 (
     input  logic        clk,
+    input  logic        test_enable,
     input  logic        rd_en,
     input  logic        wr_en,
     input  logic [7:0]  addr,
@@ -12,23 +13,41 @@
 
     logic [63:0] macro_rdata;
     logic        read_issued;
+    logic        macro_clk;
+    logic        read_clk;
+
+    // Clock the macro only in its access cycles, since its model charges every edge
+    clock_gate u_macro_gate (
+        .clk         (clk),
+        .enable      (rd_en | wr_en),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
 
     fakeram_256x64 u_macro (
         .rd_out  (macro_rdata),
         .addr_in (addr),
         .we_in   (wr_en),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (rd_en | wr_en)
     );
 
-    // Register the macro output only after a read
+    // Read register on its own gate, opened by the flag of the read before
+    clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_issued),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
     always_ff @(posedge clk) begin
         read_issued <= rd_en;
         rvalid <= read_issued;
-        if (read_issued) begin
-            rdata <= macro_rdata;
-        end
+    end
+
+    always_ff @(posedge read_clk) begin
+        rdata <= macro_rdata;
     end
 
     // One access a cycle, left to the four-state reset check while unknown
