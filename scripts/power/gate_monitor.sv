// Clock gate pulse count

module gate_monitor (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated_clk
);

    timeunit 1ns;
    timeprecision 1ps;

    real    window_start_ns = 0.0;
    real    window_end_ns = 0.0;
    longint edges = 0;
    longint pulses = 0;
    longint enabled = 0;
    longint window_edges = 0;
    longint window_pulses = 0;

    // Read the window
    initial begin
        void'($value$plusargs("gate_window_start_ns=%f", window_start_ns));
        void'($value$plusargs("gate_window_end_ns=%f", window_end_ns));
    end

    function automatic bit in_window();
        return $realtime >= window_start_ns && $realtime < window_end_ns;
    endfunction

    // Count input edges and the edges that find the enable high
    always @(posedge clk) begin
        edges++;
        if ($sampled(enable || test_enable)) enabled++;
        if (in_window()) window_edges++;
    end

    // Count a pulse only while clk is high, so that gated_clk settling at time 0 is not taken for a pulse
    always @(posedge gated_clk) begin
        if (clk === 1'b1) begin
            pulses++;
            if (in_window()) window_pulses++;
        end
    end

    final begin
        $display("gate_monitor %m edges %0d enabled %0d pulses %0d window_edges %0d window_pulses %0d", edges,
                 enabled, pulses, window_edges, window_pulses);
    end

endmodule

bind clock_gate gate_monitor u_gate_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
);

bind pdcch gate_monitor u_run_clk_monitor (
    .clk         (core_clk),
    .enable      (idle_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
);
