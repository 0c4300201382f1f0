--- a/rtl/pdcch.sv
+++ b/rtl/pdcch.sv
@@ -70,6 +70,7 @@
     logic                 index_error;
     logic                 passes_active;
     logic                 draining;
+    logic                 llr_set_written;
     logic                 job_done;
 
     // Load side
@@ -293,6 +294,7 @@
         .llr_start        (llr_start),
         .llr_tag          (llr_tag),
         .llr_words        (llr_words),
+        .set_written      (llr_set_written),
         .passes_active    (passes_active),
         .grid_rd_en       (grid_rd_en),
         .grid_rd_addr     (grid_rd_addr),
@@ -434,7 +436,8 @@
         .dec_tag     (dec_tag),
         .dec_ready   (dec_ready),
         .job_done    (job_done),
-        .draining    (draining)
+        .draining    (draining),
+        .set_written (llr_set_written)
     );
 
     // Element grid: the writer during the load, the passes after it
--- a/rtl/pdcch_llr_out.sv
+++ b/rtl/pdcch_llr_out.sv
@@ -35,7 +35,8 @@
     output logic [3:0]          dec_tag,
     input  logic                dec_ready,
     output logic                job_done,
-    output logic                draining
+    output logic                draining,
+    output logic                set_written
 );
 
     localparam int DEPTH = 4;
@@ -216,6 +217,8 @@
     // Set hand-over: pass 3 fills one set while the port drains the other
     assign free = !set_busy[next_set];
     assign draining = |set_full;
+    // The set's last word is written at this edge, and the set is full after it
+    assign set_written = emit && word_last;
 
     always_ff @(posedge clk) begin
         if (rst) begin
--- a/rtl/pdcch_seq.sv
+++ b/rtl/pdcch_seq.sv
@@ -31,6 +31,7 @@
     output logic                 llr_start,
     output logic [3:0]           llr_tag,
     output logic [8:0]           llr_words,
+    input  logic                 set_written,
     output logic                 passes_active,
 
     // Grid and estimate reads
@@ -318,7 +319,21 @@
     assign issue = reading || start;
     assign pass_now = start ? pass_num + 2'd1 : pass_num;
     assign first_pass = (pass_now == 2'd1);
-    assign passes_active = (pass_num != 2'd0);
+
+    // Jobs between load end and last LLR write
+    // PASSES is set from the edge where LOADING clears to the one where DRAINING sets. A job's pass 3 can overlap
+    // the next job's load, so two jobs at most.
+    logic [1:0]  jobs_in_passes;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            jobs_in_passes <= '0;
+        end else if (load_done != set_written) begin
+            jobs_in_passes <= load_done ? jobs_in_passes + 2'd1 : jobs_in_passes - 2'd1;
+        end
+    end
+
+    assign passes_active = (jobs_in_passes != 2'd0);
 
     always_ff @(posedge clk) begin
         if (rst) begin
