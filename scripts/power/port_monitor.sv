// Lockstep port comparison of pdcch

module port_monitor #(
    parameter int LANES = 2
) (
    input logic         core_clk,
    input logic         core_rst_n,
    input logic         reg_clk,
    input logic         reg_rst_n,
    input logic         fft_valid,
    input logic         fft_ready,
    input logic [95:0]  fft_data,
    input logic [11:0]  fft_index,
    input logic         dec_valid,
    input logic         dec_ready,
    input logic [63:0]  dec_data,
    input logic [3:0]   dec_tag,
    input logic         reg_req,
    input logic         reg_ack,
    input logic         reg_write,
    input logic [7:0]   reg_addr,
    input logic [31:0]  reg_wdata,
    input logic [31:0]  reg_rdata,
    input logic         scan_en,
    input logic [7:0]   scan_in,
    input logic [7:0]   scan_out
);

    timeunit 1ns;
    timeprecision 1ps;

    // Reference outputs
    logic        ref_fft_ready;
    logic        ref_dec_valid;
    logic [63:0] ref_dec_data;
    logic [3:0]  ref_dec_tag;
    logic        ref_reg_ack;
    logic [31:0] ref_reg_rdata;
    logic [7:0]  ref_scan_out;

    // Reference design on the same inputs
    ref_pdcch #(
        .LANES (LANES)
    ) u_ref_pdcch (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .fft_valid  (fft_valid),
        .fft_ready  (ref_fft_ready),
        .fft_data   (fft_data),
        .fft_index  (fft_index),
        .dec_valid  (ref_dec_valid),
        .dec_ready  (dec_ready),
        .dec_data   (ref_dec_data),
        .dec_tag    (ref_dec_tag),
        .reg_req    (reg_req),
        .reg_ack    (ref_reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (ref_reg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (ref_scan_out)
    );

    longint core_cycles = 0;
    longint reg_cycles = 0;
    longint mismatches = 0;
    bit     reported[string];

    // Count a differing port and print its first difference
    function automatic void compare(input string port, input logic [63:0] ref_value, input logic [63:0] dut_value);
        if (ref_value !== dut_value) begin
            mismatches++;
            if (!reported.exists(port)) begin
                reported[port] = 1'b1;
                $display("PORT MISMATCH at %0.3f ns: %s ref=%0h dut=%0h", $realtime, port, ref_value, dut_value);
            end
        end
    endfunction

    // Arm each domain on the third rising edge after its first reset, since the state before it is undefined
    bit core_reset_seen = 1'b0;
    bit core_armed = 1'b0;
    int core_release_edges = 0;
    bit reg_reset_seen = 1'b0;
    bit reg_armed = 1'b0;
    int reg_release_edges = 0;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            core_reset_seen = 1'b1;
            core_release_edges = 0;
        end else if (core_reset_seen && !core_armed) begin
            core_release_edges++;
            core_armed = core_release_edges >= 3;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n !== 1'b1) begin
            reg_reset_seen = 1'b1;
            reg_release_edges = 0;
        end else if (reg_reset_seen && !reg_armed) begin
            reg_release_edges++;
            reg_armed = reg_release_edges >= 3;
        end
    end

    // Compare at the falling edges. Every output leaves a flop on a rising edge, so all have settled by then.
    always @(negedge core_clk) begin
        if (core_armed) begin
            core_cycles++;
            compare("fft_ready", ref_fft_ready, fft_ready);
            compare("dec_valid", ref_dec_valid, dec_valid);
            compare("dec_data", ref_dec_data, dec_data);
            compare("dec_tag", ref_dec_tag, dec_tag);
            compare("scan_out", ref_scan_out, scan_out);
        end
    end

    always @(negedge reg_clk) begin
        if (reg_armed) begin
            reg_cycles++;
            compare("reg_ack", ref_reg_ack, reg_ack);
            compare("reg_rdata", ref_reg_rdata, reg_rdata);
        end
    end

    final begin
        $display("PORT COMPARE: %0d core cycles, %0d reg cycles, %0d mismatches", core_cycles, reg_cycles, mismatches);
    end

endmodule

bind pdcch port_monitor #(.LANES(LANES)) u_port_monitor (.*);
