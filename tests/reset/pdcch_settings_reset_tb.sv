// Setting register reset testbench: the setting registers keep their values through a register reset and return
// to their reset value 0 after a core reset, field by field, seen at the register port
`timescale 1ns/1ps

module pdcch_settings_reset_tb;

  // Register map (specification, section Registers)
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CORESET = 8'h10;
  localparam logic [7:0] ADDR_SHIFT_CRB = 8'h14;
  localparam logic [7:0] ADDR_SCRAMBLE = 8'h18;
  localparam logic [7:0] ADDR_DEMAP = 8'h1C;
  localparam logic [31:0] MASK_CORESET = 32'h3313_FFFF;
  localparam logic [31:0] MASK_SHIFT_CRB = 32'h01FF_01FF;
  localparam logic [31:0] MASK_SCRAMBLE = 32'h0FFF_FFFF;
  localparam logic [31:0] MASK_DEMAP = 32'h0F0F_7FFF;
  localparam logic [31:0] ST_RESET_SEEN = 32'h0000_0100;
  localparam logic [31:0] ST_STICKY = 32'h0000_0700;

  // Limits
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int REG_TIMEOUT = 400;
  localparam int PRINT_LIMIT = 30;

  // Clocks and resets (interface, section Resets: 32 core_clk cycles and at least 20 ns, 8 reg_clk cycles)
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.377;
  localparam real REG_RESET_NS = 8 * REG_PERIOD_NS;
  real period_ns = 0.9042;
  real core_half_ns;
  real core_period_ns;
  real core_reset_ns;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fft_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic [3:0] dec_tag;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  pdcch dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fft_valid(1'b0),
    .fft_ready(fft_ready),
    .fft_data(96'h0),
    .fft_index(12'h0),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out()
  );

  // Failures
  int error_count = 0;
  string first_error = "";
  longint core_cycle = 0;

  function automatic void fail(input string message);
    if (error_count == 0) first_error = $sformatf("cycle %0d: %s", core_cycle, message);
    error_count = error_count + 1;
    if (error_count <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", core_cycle, message);
    else if (error_count == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, first at %s", error_count, first_error);
      $fatal(1, "pdcch_settings_reset_tb failed");
    end
  endfunction

  function automatic void abort_run(input string message);
    fail(message);
    finish_run();
  endfunction

  always @(posedge core_clk) core_cycle = core_cycle + 1;

  // No job is rung, so the west and east ports stay idle out of reset
  bit ports_armed = 0;
  always @(posedge core_clk)
    if (ports_armed && core_rst_n === 1'b1 && (fft_ready !== 1'b0 || dec_valid !== 1'b0))
      fail($sformatf("fft_ready %b, dec_valid %b without a job", fft_ready, dec_valid));

  // Register host: one four-phase access
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) abort_run("reg_ack stuck high before an access");
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT)
        abort_run($sformatf("reg_ack did not rise within %0d reg_clk cycles (address 0x%02h)", REG_TIMEOUT, address));
    end while (reg_ack !== 1'b1);
    value = reg_rdata;

    // drop the request and wait for the acknowledge to fall
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) abort_run($sformatf("reg_ack did not fall within %0d reg_clk cycles", REG_TIMEOUT));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // The four setting registers
  logic [7:0] setting_address [4] = '{ADDR_CORESET, ADDR_SHIFT_CRB, ADDR_SCRAMBLE, ADDR_DEMAP};
  logic [31:0] setting_mask [4] = '{MASK_CORESET, MASK_SHIFT_CRB, MASK_SCRAMBLE, MASK_DEMAP};
  string setting_name [4] = '{"CORESET", "SHIFT_CRB", "SCRAMBLE", "DEMAP"};

  task automatic expect_settings(input logic [31:0] pattern, input bit reset_value, input string where);
    for (int index = 0; index < 4; index++)
      expect_reg(setting_address[index], reset_value ? 32'h0 : pattern & setting_mask[index],
                 {setting_name[index], " ", where});
  endtask

  // Resets for their minimum lengths, released at a falling edge of their clock
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(core_reset_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Main sequence
  initial begin : main
    logic [31:0] id;
    logic [31:0] patterns [5];
    int core_reset_cycles;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;

    // derive the core clock and its reset length
    core_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_period_ns = 2.0 * core_half_ns;
    core_reset_cycles = 32;
    if (32.0 * core_period_ns < 20.0) core_reset_cycles = $rtoi(20.0 / core_period_ns + 0.999);
    core_reset_ns = real'(core_reset_cycles) * core_period_ns;
    $display("core_clk %0.3f ns, reg_clk %0.1f ns, core reset %0.3f ns, register reset %0.1f ns", core_period_ns,
             REG_PERIOD_NS, core_reset_ns, REG_RESET_NS);

    // start the clocks
    fork
      forever begin
        #(core_half_ns);
        core_clk = ~core_clk;
      end
      begin
        #(REG_PHASE_NS);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join_none

    // arm the watchdog
    fork
      begin
        #(real'(WATCHDOG_CYCLES) * core_period_ns);
        abort_run($sformatf("watchdog: still running after %0d core cycles", WATCHDOG_CYCLES));
      end
    join_none

    // power-on reset of both domains
    fork
      begin
        #(core_reset_ns);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        #(REG_RESET_NS);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    ports_armed = 1;
    reg_access(1'b0, ADDR_ID, '0, id);
    if (id[31:4] !== 28'h5044431 || id[3:0] < 2 || id[3:0] > 4)
      fail($sformatf("ID reads 0x%08h, expected 0x5044431 and LANES 2 to 4", id));
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, "STATUS after power-on reset");
    expect_settings('0, 1, "after power-on reset");
    reg_write_value(ADDR_STATUS, ST_STICKY);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS cleared after power-on reset");

    // every writable bit at 1, then each at 0 and at 1 in turn; the setting writes are taken, as no job is queued
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0F0F_F0F0, 32'hF0F0_0F0F};
    for (int round = 0; round < 5; round++) begin
      $display("cycle %0d: settings 0x%08h, register reset, then core reset", core_cycle, patterns[round]);
      for (int index = 0; index < 4; index++) reg_write_value(setting_address[index], patterns[round]);
      expect_settings(patterns[round], 0, "as written");

      // a register reset alone keeps the registers (interface, section Register reset alone)
      reg_reset();
      expect_settings(patterns[round], 0, "after a register reset");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS after a register reset");

      // a core reset restores every setting field's reset value 0 and sets RESET_SEEN (interface, section Core
      // reset alone; specification, section Registers)
      core_reset();
      expect_settings(patterns[round], 1, "after a core reset");
      expect_reg(ADDR_STATUS, ST_RESET_SEEN, "STATUS after a core reset");
      reg_write_value(ADDR_STATUS, ST_STICKY);
      expect_reg(ADDR_STATUS, 32'h0, "STATUS cleared after a core reset");
    end

    #(core_half_ns / 2.0);
    $display("finished at cycle %0d with %0d errors", core_cycle, error_count);
    finish_run();
  end

endmodule
