--- a/tb/pdcch_tb.sv
+++ b/tb/pdcch_tb.sv
@@ -526,6 +526,18 @@
   longint ack_fall_core_cycle = 0;
   longint ack_rise_reg_edge = 0;
   int reg_ack_rises = 0;
+  int reg_release_edges = 0;
+  int prev_reg_reset_edges = 0;
+  int prev_reg_release_edges = 0;
+  realtime prev_reg_edge_time = 0;
+  bit ack_given = 0;
+
+  // Name the register reset phase of an edge for failure reports
+  function automatic string reg_reset_phase(input int low_edges, input int high_edges);
+    if (low_edges > 0) return $sformatf("reg_rst_n low, edge %0d of the reset", low_edges);
+    if (high_edges <= 3) return $sformatf("reg_rst_n high, edge %0d after the release", high_edges);
+    return "reg_rst_n high";
+  endfunction
 
   // count every rise of reg_ack, also those that the host misses in a register reset
   always @(posedge reg_ack) reg_ack_rises = reg_ack_rises + 1;
@@ -570,7 +582,33 @@
         fail("bench fault: request raised while reg_ack was high");
     end
 
+    // count the edges since the register reset was released
+    if (reg_rst_n !== 1'b1)
+      reg_release_edges = 0;
+    else if (reg_release_edges < 1000)
+      reg_release_edges = reg_release_edges + 1;
+
+    // Start a new access at the release, because the bridge takes a request held through a register reset again.
+    if (prev_reg_release_edges == 1) ack_given = 0;
+
+    // check reg_ack rises only for a request and once for it, also in and right after a register reset. These
+    // checks wait for the first reset, because the bridge flops start from random values and the random host
+    // breaks the handshake on purpose.
+    if (reg_ack === 1'b1 && prev_reg_ack !== 1'b1) begin
+      if (reg_armed && !random_phase && prev_reg_req !== 1'b1)
+        fail($sformatf("reg_ack rose at a reg_clk edge where reg_req was low (edge at %t, %s)", prev_reg_edge_time,
+                       reg_reset_phase(prev_reg_reset_edges, prev_reg_release_edges)));
+      else if (reg_armed && !random_phase && ack_given)
+        fail($sformatf("reg_ack rose a second time for one request (edge at %t, %s)", prev_reg_edge_time,
+                       reg_reset_phase(prev_reg_reset_edges, prev_reg_release_edges)));
+      ack_given = 1;
+    end
+    if (prev_reg_req !== 1'b1) ack_given = 0;
+
     prev_reg_rst_n = reg_rst_n;
+    prev_reg_reset_edges = reg_reset_edges;
+    prev_reg_release_edges = reg_release_edges;
+    prev_reg_edge_time = reg_edge_time;
     prev_reg_req = reg_req;
     prev_reg_ack = reg_ack;
     prev_reg_write = reg_write;
@@ -622,6 +660,7 @@
   bit host_completed = 0;
   int host_job = 0;
   realtime host_ack_time = 0;
+  int host_hold_edges = 0;
 
   // STATUS with its DONE count as the bench predicts it
   function automatic logic [31:0] status_word(input logic [31:0] bits);
@@ -660,6 +699,9 @@
         abort_run($sformatf("reg_ack did not rise within %0d reg_clk cycles (address 0x%02h)", REG_TIMEOUT, address));
     end
 
+    // keep the request a few more edges if asked, as the interface allows
+    if (completed) repeat (host_hold_edges) @(negedge reg_clk);
+
     // drop the request and wait for the acknowledge to fall
     @(negedge reg_clk);
     reg_req = 1'b0;
@@ -1202,6 +1244,34 @@
     wait_quiet(20000, 32'h0);
 
     check_status_phases();
+    check_held_requests();
+  endtask
+
+  // Accesses whose request stays high for up to 16 reg_clk cycles after reg_ack. reg_ack must stay high until
+  // reg_req falls and rise once for each access, and the read data must hold.
+  task automatic check_held_requests();
+    logic [31:0] written;
+    logic [31:0] value;
+    int rises;
+    int holds [5];
+    holds = '{1, 2, 4, 8, 16};
+
+    $display("requests held after reg_ack");
+    foreach (holds[index]) begin
+      written = random32() & MASK_SCRAMBLE;
+      rises = reg_ack_rises;
+      host_hold_edges = holds[index];
+      reg_write_value(ADDR_SCRAMBLE, written);
+      reg_read(ADDR_SCRAMBLE, value);
+      host_hold_edges = 0;
+      if (reg_ack_rises - rises != 2)
+        fail($sformatf("two accesses held %0d cycles after reg_ack gave %0d acknowledges", holds[index],
+                       reg_ack_rises - rises));
+      if (value !== written)
+        fail($sformatf("SCRAMBLE reads 0x%08h after a write of 0x%08h held %0d cycles", value, written, holds[index]));
+      $display("request held %0d reg_clk cycles after reg_ack: %0d acknowledges for 2 accesses, SCRAMBLE 0x%08h",
+               holds[index], reg_ack_rises - rises, value);
+    end
   endtask
 
   // Wait for the last beat of a job, or for an east word on offer
@@ -1605,6 +1675,7 @@
 
     check_cut_writes();
     check_writes_into_reset();
+    check_ack_into_reset();
 
     // run every job afterwards
     run_case_jobs(4 * case_cycles_estimate());
@@ -1825,6 +1896,121 @@
     if (skipped == 0) fail("no write raised into a register reset was skipped");
   endtask
 
+  // Setting writes whose core-side acknowledge crosses into reg_clk while a register reset is low. The reset falls
+  // a quarter to two and a quarter reg_clk cycles ahead of the edge that would raise reg_ack, and the host lowers
+  // reg_req at every quarter cycle from the fall to just after that edge. reg_ack may rise only where reg_req is
+  // still high, and each write may be performed or skipped.
+  task automatic check_ack_into_reset();
+    logic [7:0] setting_address [4];
+    logic [31:0] setting_mask [4];
+    string setting_name [4];
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] value;
+    bit completed;
+    bit in_flight;
+    int target;
+    int latency;
+    int ack_count;
+    int acks;
+    int case_total;
+    int acknowledged_total;
+    int performed;
+    int skipped;
+    longint request_edge;
+    real quarter_ns;
+    real ack_edge_ns;
+    string outcome;
+    setting_address = '{ADDR_CORESET, ADDR_SHIFT_CRB, ADDR_SCRAMBLE, ADDR_DEMAP};
+    setting_mask = '{MASK_CORESET, MASK_SHIFT_CRB, MASK_SCRAMBLE, MASK_DEMAP};
+    setting_name = '{"CORESET", "SHIFT_CRB", "SCRAMBLE", "DEMAP"};
+    quarter_ns = REG_PERIOD_NS / 4.0;
+    case_total = 0;
+    acknowledged_total = 0;
+    performed = 0;
+    skipped = 0;
+
+    $display("acknowledges crossing into a register reset");
+    wait_quiet(10000, 32'h0);
+
+    // Take the acknowledge edge from one undisturbed write. At the bench clock periods the core answers within one
+    // reg_clk cycle, so every write here has the same latency.
+    reg_write_value(ADDR_SCRAMBLE, 32'h0);
+    latency = int'(ack_rise_reg_edge - request_rise_reg_edge);
+    $display("reg_ack rises %0d reg_clk cycles after the edge that takes reg_req", latency - 1);
+    if (latency < 3) abort_run($sformatf("bench fault: reg_ack seen %0d edges after reg_req", latency));
+    ack_edge_ns = REG_PERIOD_NS / 2.0 + real'(latency - 1) * REG_PERIOD_NS;
+
+    for (int reset_quarter = -9; reset_quarter <= -1; reset_quarter += 2)
+      for (int drop_quarter = reset_quarter; drop_quarter <= 3; drop_quarter++) begin
+
+        // skip rising edges, where the drop would race the bridge
+        if (drop_quarter % 4 == 0) continue;
+
+        // write the old value
+        target = case_total % 4;
+        old_value = random32() & setting_mask[target];
+        new_value = ~old_value & setting_mask[target];
+        reg_write_value(setting_address[target], old_value);
+
+        // raise the write at a falling edge, as the host does
+        host_idle();
+        @(negedge reg_clk);
+        reg_write = 1'b1;
+        reg_addr = setting_address[target];
+        reg_wdata = new_value;
+        reg_req = 1'b1;
+        request_edge = reg_edge_count;
+        ack_count = reg_ack_rises;
+        in_flight = 0;
+
+        // assert the reset and drop the request at their quarters of a reg_clk cycle
+        fork
+          begin
+            #(ack_edge_ns + real'(reset_quarter) * quarter_ns);
+            in_flight = request_rise_reg_edge > request_edge && reg_ack_rises == ack_count;
+            pulse_reg_reset();
+          end
+          begin
+            #(ack_edge_ns + real'(drop_quarter) * quarter_ns);
+            reg_req = 1'b0;
+          end
+        join
+        case_total = case_total + 1;
+        if (!in_flight)
+          fail($sformatf("bench fault: no %s write in flight when the register reset fell", setting_name[target]));
+
+        // read the register back and sort the outcome
+        reg_access(1'b0, setting_address[target], '0, value, completed);
+        acks = reg_ack_rises - ack_count - int'(completed);
+        if (!completed)
+          fail($sformatf("read of %s after the register reset did not complete", setting_name[target]));
+        if (value === new_value) begin
+          performed = performed + 1;
+          outcome = "performed";
+        end else if (value === old_value && acks == 0) begin
+          skipped = skipped + 1;
+          outcome = "skipped";
+        end else begin
+          outcome = "neither";
+          fail($sformatf({"%s write, reset at quarter %0d, reg_req low at quarter %0d, %0d acknowledged: ",
+                          "reads 0x%08h, old 0x%08h, new 0x%08h"}, setting_name[target], reset_quarter, drop_quarter,
+                         acks, value, old_value, new_value));
+        end
+        if (acks > 0) begin
+          acknowledged_total = acknowledged_total + 1;
+          outcome = {outcome, ", acknowledged"};
+        end
+        $display("reset %0.2f ns and reg_req low %0.2f ns from the reg_ack edge, %s write: %s",
+                 real'(reset_quarter) * quarter_ns, real'(drop_quarter) * quarter_ns, setting_name[target], outcome);
+      end
+
+    // report the outcomes
+    $display("acknowledges crossing into a register reset: %0d cases, %0d acknowledged, %0d performed, %0d skipped",
+             case_total, acknowledged_total, performed, skipped);
+    if (acknowledged_total == 0) fail("bench fault: no acknowledge met the first edges of a register reset");
+  endtask
+
   // Run: both_resets
   task automatic test_both_resets();
     int random_cycles;
