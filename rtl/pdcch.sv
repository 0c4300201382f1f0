// PDCCH demodulator

module pdcch #(
    parameter int LANES = 2
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         fft_valid,
    output logic         fft_ready,
    input  logic [95:0]  fft_data,
    input  logic [11:0]  fft_index,
    output logic         dec_valid,
    input  logic         dec_ready,
    output logic [63:0]  dec_data,
    output logic [3:0]   dec_tag,
    input  logic         reg_req,
    output logic         reg_ack,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Copies of the bank select phase for each lane, one for each quarter of the selected grid word
    localparam int SELECT_COPIES = 4;

    // Resets
    logic                 core_port_rst;
    logic                 core_rst;
    logic                 reg_port_rst;
    logic                 reg_rst;

    // Register crossing
    logic                 bridge_req;
    logic                 bridge_write;
    logic [7:0]           bridge_addr;
    logic [31:0]          bridge_wdata;
    logic                 core_ack;
    logic [31:0]          core_rdata;

    // Settings
    logic                 job_queued;
    logic [15:0]          set_groups;
    logic [1:0]           set_duration;
    logic                 set_interleaved;
    logic [1:0]           set_l_code;
    logic [1:0]           set_r_code;
    logic [8:0]           set_n_shift;
    logic [8:0]           set_n_crb;
    logic [15:0]          set_n_id;
    logic [7:0]           set_slot;
    logic [3:0]           set_first_symbol;
    logic [7:0]           set_noise;
    logic [6:0]           set_threshold;
    logic [3:0]           set_shift;
    logic [3:0]           set_tag;

    // Job control
    logic                 prep_start;
    logic                 writer_prep_done;
    logic                 pilot_prep_done;
    logic                 load_start;
    logic                 loading;
    logic                 load_done;
    logic                 index_error;
    logic                 passes_active;
    logic                 draining;
    logic                 job_done;

    // Load side
    logic                 beat_take;
    logic [1:0]           beat_dmrs;
    logic                 pilot_valid;
    logic [47:0]          pilot_y;
    logic [1:0]           pilot_dmrs;
    logic [8:0]           pilot_num;
    logic [7:0]           writer_wr_en;
    logic [63:0]          writer_addr;
    logic [511:0]         writer_wdata;
    logic [1:0]           pilot_wr_en;
    logic [7:0]           pilot_addr;
    logic [63:0]          pilot_wdata;

    // Pass reads
    logic [7:0]           grid_rd_en;
    logic [63:0]          grid_rd_addr;
    logic [511:0]         grid_rdata;
    logic [3:0]           est_rd_en;
    logic [7:0]           est_rd_addr_even;
    logic [7:0]           est_rd_addr_odd;
    logic [255:0]         est_rdata;

    // Lane feed
    logic                 lanes_on;
    logic                 lane_valid;
    logic [3*SELECT_COPIES*LANES-1:0] lane_phase;
    logic [LANES-1:0]     lane_sel_hi;
    logic [3*LANES-1:0]   lane_weight;
    logic [LANES-1:0]     lane_pilot;
    logic [63:0]          est_held;
    logic [63:0]          est_first;
    logic [63:0]          est_second;
    logic [3:0]           pass_shift;
    logic [7:0]           pass_noise;
    logic [27:0]          pass_limit;
    logic                 pass_all;
    logic                 pass_none;

    // Lane results
    logic [LANES-1:0]     lane_mask;
    logic [56*LANES-1:0]  lane_term;
    logic [16*LANES-1:0]  lane_llr;

    // Re-estimation
    logic                 reest_valid;
    logic                 reest_first;
    logic                 reest_last;
    logic                 reest_final;
    logic                 reest_set_b;
    logic                 reest_read_end;
    logic [3:0]           reest_wr_en;
    logic [7:0]           reest_addr;
    logic [63:0]          reest_wdata;
    logic                 reest_done;

    // LLR output
    logic                 llr_free;
    logic                 llr_start;
    logic [3:0]           llr_tag;
    logic [8:0]           llr_words;
    logic                 llr_valid;
    logic                 llr_final;
    logic [3:0]           llr_wr_en;
    logic [7:0]           llr_wr_addr;
    logic [63:0]          llr_wr_data;
    logic [3:0]           llr_rd_en;
    logic [7:0]           llr_rd_addr;
    logic [255:0]         llr_rdata;

    assign scan_out = '0;

    // Reset synchronizers
    reset_sync u_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .port_rst (core_port_rst),
        .rst      (core_rst)
    );

    reset_sync u_reg_rst_sync (
        .clk      (reg_clk),
        .rst_n_in (reg_rst_n),
        .port_rst (reg_port_rst),
        .rst      (reg_rst)
    );

    // Register port
    pdcch_reg_bridge u_bridge (
        .clk          (reg_clk),
        .port_rst     (reg_port_rst),
        .rst          (reg_rst),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .bridge_req   (bridge_req),
        .bridge_write (bridge_write),
        .bridge_addr  (bridge_addr),
        .bridge_wdata (bridge_wdata),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata)
    );

    pdcch_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk              (core_clk),
        .rst              (core_rst),
        .bridge_req       (bridge_req),
        .bridge_write     (bridge_write),
        .bridge_addr      (bridge_addr),
        .bridge_wdata     (bridge_wdata),
        .core_ack         (core_ack),
        .core_rdata       (core_rdata),
        .job_queued       (job_queued),
        .set_groups       (set_groups),
        .set_duration     (set_duration),
        .set_interleaved  (set_interleaved),
        .set_l_code       (set_l_code),
        .set_r_code       (set_r_code),
        .set_n_shift      (set_n_shift),
        .set_n_crb        (set_n_crb),
        .set_n_id         (set_n_id),
        .set_slot         (set_slot),
        .set_first_symbol (set_first_symbol),
        .set_noise        (set_noise),
        .set_threshold    (set_threshold),
        .set_shift        (set_shift),
        .set_tag          (set_tag),
        .job_start        (load_start),
        .stat_loading     (loading),
        .stat_passes      (passes_active),
        .stat_draining    (draining),
        .index_error      (index_error),
        .job_done         (job_done)
    );

    // Load side
    pdcch_grid_writer u_writer (
        .clk         (core_clk),
        .rst         (core_rst),
        .port_rst    (core_port_rst),
        .fft_valid   (fft_valid),
        .fft_data    (fft_data),
        .fft_index   (fft_index),
        .fft_ready   (fft_ready),
        .prep_start  (prep_start),
        .groups      (set_groups),
        .duration    (set_duration),
        .interleaved (set_interleaved),
        .l_code      (set_l_code),
        .r_code      (set_r_code),
        .n_shift     (set_n_shift),
        .prep_done   (writer_prep_done),
        .load_start  (load_start),
        .loading     (loading),
        .load_done   (load_done),
        .index_error (index_error),
        .beat_take   (beat_take),
        .beat_dmrs   (beat_dmrs),
        .pilot_valid (pilot_valid),
        .pilot_y     (pilot_y),
        .pilot_dmrs  (pilot_dmrs),
        .pilot_num   (pilot_num),
        .grid_wr_en  (writer_wr_en),
        .grid_addr   (writer_addr),
        .grid_wdata  (writer_wdata)
    );

    pdcch_pilot_est u_pilot (
        .clk          (core_clk),
        .rst          (core_rst),
        .prep_start   (prep_start),
        .groups       (set_groups),
        .duration     (set_duration),
        .n_crb        (set_n_crb),
        .n_id         (set_n_id),
        .slot         (set_slot),
        .first_symbol (set_first_symbol),
        .prep_done    (pilot_prep_done),
        .load_start   (load_start),
        .beat_take    (beat_take),
        .beat_dmrs    (beat_dmrs),
        .pilot_valid  (pilot_valid),
        .pilot_y      (pilot_y),
        .pilot_dmrs   (pilot_dmrs),
        .pilot_num    (pilot_num),
        .est_wr_en    (pilot_wr_en),
        .est_addr     (pilot_addr),
        .est_wdata    (pilot_wdata)
    );

    // Pass sequencer
    pdcch_seq #(
        .LANES         (LANES),
        .SELECT_COPIES (SELECT_COPIES)
    ) u_seq (
        .clk              (core_clk),
        .rst              (core_rst),
        .job_queued       (job_queued),
        .set_groups       (set_groups),
        .set_duration     (set_duration),
        .set_interleaved  (set_interleaved),
        .set_l_code       (set_l_code),
        .set_noise        (set_noise),
        .set_threshold    (set_threshold),
        .set_shift        (set_shift),
        .set_tag          (set_tag),
        .prep_start       (prep_start),
        .writer_prep_done (writer_prep_done),
        .pilot_prep_done  (pilot_prep_done),
        .load_start       (load_start),
        .load_done        (load_done),
        .reest_done       (reest_done),
        .llr_free         (llr_free),
        .llr_start        (llr_start),
        .llr_tag          (llr_tag),
        .llr_words        (llr_words),
        .passes_active    (passes_active),
        .grid_rd_en       (grid_rd_en),
        .grid_rd_addr     (grid_rd_addr),
        .est_rd_en        (est_rd_en),
        .est_rd_addr_even (est_rd_addr_even),
        .est_rd_addr_odd  (est_rd_addr_odd),
        .est_rdata        (est_rdata),
        .lanes_on         (lanes_on),
        .lane_valid       (lane_valid),
        .lane_phase       (lane_phase),
        .lane_sel_hi      (lane_sel_hi),
        .lane_weight      (lane_weight),
        .lane_pilot       (lane_pilot),
        .est_held         (est_held),
        .est_first        (est_first),
        .est_second       (est_second),
        .pass_shift       (pass_shift),
        .pass_noise       (pass_noise),
        .pass_limit       (pass_limit),
        .pass_all         (pass_all),
        .pass_none        (pass_none),
        .reest_read_end   (reest_read_end),
        .reest_valid      (reest_valid),
        .reest_first      (reest_first),
        .reest_last       (reest_last),
        .reest_final      (reest_final),
        .reest_set_b      (reest_set_b),
        .llr_valid        (llr_valid),
        .llr_final        (llr_final)
    );

    // Element lanes, each on its own gated clock; the gate stays open
    // during the logic reset so that the reset reaches every lane flop
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic        lane_clk;
        logic        eq_busy;
        logic        demap_busy;
        logic        sum_valid;
        logic [29:0] sum_z_i;
        logic [29:0] sum_z_q;
        logic [47:0] sum_y;
        logic [1:0]  sum_dmrs;
        logic        sum_pilot;

        clock_gate u_clock_gate (
            .clk         (core_clk),
            .enable      (lanes_on || eq_busy || demap_busy || core_rst),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        pdcch_lane_eq #(
            .LANE          (i),
            .SELECT_COPIES (SELECT_COPIES)
        ) u_lane_eq (
            .clk        (lane_clk),
            .rst        (core_rst),
            .in_valid   (lane_valid),
            .in_phase   (lane_phase[3 * SELECT_COPIES * i +: 3 * SELECT_COPIES]),
            .in_sel_hi  (lane_sel_hi[i]),
            .in_weight  (lane_weight[3 * i +: 3]),
            .in_pilot   (lane_pilot[i]),
            .grid_rdata (grid_rdata),
            .est_held   (est_held),
            .est_first  (est_first),
            .est_second (est_second),
            .out_valid  (sum_valid),
            .out_z_i    (sum_z_i),
            .out_z_q    (sum_z_q),
            .out_y      (sum_y),
            .out_dmrs   (sum_dmrs),
            .out_pilot  (sum_pilot),
            .busy       (eq_busy)
        );

        pdcch_demap u_demap (
            .clk            (lane_clk),
            .rst            (core_rst),
            .in_valid       (sum_valid),
            .in_z_i         (sum_z_i),
            .in_z_q         (sum_z_q),
            .in_y           (sum_y),
            .in_dmrs        (sum_dmrs),
            .in_pilot       (sum_pilot),
            .shift          (pass_shift),
            .noise          (pass_noise),
            .limit          (pass_limit),
            .all_confident  (pass_all),
            .none_confident (pass_none),
            .out_mask       (lane_mask[i]),
            .out_term       (lane_term[56 * i +: 56]),
            .out_llr        (lane_llr[16 * i +: 16]),
            .busy           (demap_busy)
        );
    end

    // Re-estimator
    pdcch_reest #(
        .LANES (LANES)
    ) u_reest (
        .clk         (core_clk),
        .rst         (core_rst),
        .in_valid    (reest_valid),
        .in_first    (reest_first),
        .in_last     (reest_last),
        .in_final    (reest_final),
        .in_set_b    (reest_set_b),
        .lane_mask   (lane_mask),
        .lane_term   (lane_term),
        .est_wr_en   (reest_wr_en),
        .est_wr_addr (reest_addr),
        .est_wr_data (reest_wdata),
        .done        (reest_done)
    );

    // LLR output and east port
    pdcch_llr_out #(
        .LANES (LANES)
    ) u_llr_out (
        .clk         (core_clk),
        .rst         (core_rst),
        .port_rst    (core_port_rst),
        .start       (llr_start),
        .start_tag   (llr_tag),
        .start_words (llr_words),
        .free        (llr_free),
        .in_valid    (llr_valid),
        .in_final    (llr_final),
        .in_pilot    (lane_pilot),
        .lane_llr    (lane_llr),
        .wr_en       (llr_wr_en),
        .wr_addr     (llr_wr_addr),
        .wr_data     (llr_wr_data),
        .rd_en       (llr_rd_en),
        .rd_addr     (llr_rd_addr),
        .rdata       (llr_rdata),
        .dec_valid   (dec_valid),
        .dec_data    (dec_data),
        .dec_tag     (dec_tag),
        .dec_ready   (dec_ready),
        .job_done    (job_done),
        .draining    (draining)
    );

    // Element grid: the writer during the load, the passes after it
    for (genvar j = 0; j < 8; j++) begin : g_grid
        sram_256x64 u_grid_ram (
            .clk    (core_clk),
            .rd_en  (grid_rd_en[j]),
            .wr_en  (writer_wr_en[j]),
            .addr   (writer_wr_en[j] ? writer_addr[8 * j +: 8] : grid_rd_addr[8 * j +: 8]),
            .wdata  (writer_wdata[64 * j +: 64]),
            .rdata  (grid_rdata[64 * j +: 64]),
            .rvalid ()
        );
    end

    // Estimates: set A (banks 0, 1) from the pilot estimator and pass 2,
    // set B (banks 2, 3) from pass 1
    for (genvar j = 0; j < 4; j++) begin : g_est
        logic        write;
        logic [7:0]  write_addr;
        logic [63:0] write_data;
        logic [7:0]  read_addr;
        logic [63:0] read_data;

        logic        pilot_write;

        assign pilot_write = (j < 2) && pilot_wr_en[j % 2];
        assign write = pilot_write || reest_wr_en[j];
        assign write_addr = pilot_write ? pilot_addr : reest_addr;
        assign write_data = pilot_write ? pilot_wdata : reest_wdata;
        assign read_addr = (j % 2 == 0) ? est_rd_addr_even : est_rd_addr_odd;

        sram_256x64 u_est_ram (
            .clk    (core_clk),
            .rd_en  (est_rd_en[j]),
            .wr_en  (write),
            .addr   (write ? write_addr : read_addr),
            .wdata  (write_data),
            .rdata  (read_data),
            .rvalid ()
        );

        assign est_rdata[64 * j +: 64] = read_data;
    end

    // LLR sets 0 (banks 0, 1) and 1 (banks 2, 3)
    for (genvar j = 0; j < 4; j++) begin : g_llr
        sram_256x64 u_llr_ram (
            .clk    (core_clk),
            .rd_en  (llr_rd_en[j]),
            .wr_en  (llr_wr_en[j]),
            .addr   (llr_wr_en[j] ? llr_wr_addr : llr_rd_addr),
            .wdata  (llr_wr_data),
            .rdata  (llr_rdata[64 * j +: 64]),
            .rvalid ()
        );
    end

    // Re-estimation loop: a REG's estimate write leaves the re-estimator 12
    // cycles after its last grid read leaves the sequencer, so the macros
    // capture the two 12 edges apart, within the 13 that the limit allows
    localparam int LOOP_EDGES = 12;

    logic [LOOP_EDGES-1:0] loop_probe;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            loop_probe <= '0;
        end else begin
            loop_probe <= {loop_probe[LOOP_EDGES-2:0], reest_read_end};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst) begin
            assert (loop_probe[LOOP_EDGES-1] == (reest_wr_en != '0))
            else $error("pdcch: estimate write not %0d edges after the REG's last grid read", LOOP_EDGES);
        end
    end

endmodule
