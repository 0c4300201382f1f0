// East stall and idle wake-up testbench
`timescale 1ns/1ps

module pdcch_idle_stall_tb;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_DOORBELL = 8'h08;
  localparam logic [7:0] ADDR_CORESET = 8'h10;

  localparam logic [31:0] ST_QUEUED = 32'h0000_0001;
  localparam logic [31:0] ST_DRAINING = 32'h0000_0008;
  localparam logic [31:0] ST_RESET_SEEN = 32'h0000_0100;
  localparam logic [31:0] ST_REFUSED = 32'h0000_0200;

  // Lengths in core cycles
  localparam int STALL_CYCLES = 256;
  localparam int IDLE_CYCLES = 600;
  localparam int FINAL_IDLE_CYCLES = 200;
  localparam int JOB_TIMEOUT = 20000;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int REG_TIMEOUT = 400;
  localparam int PRINT_LIMIT = 30;

  // Clocks and resets
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.377;
  localparam real REG_RESET_NS = 8 * REG_PERIOD_NS;
  real period_ns = 0.8138;
  real core_half_ns;
  real core_period_ns;
  real core_reset_ns;
  string case_dir = "tests/cases";

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fft_valid = 1'b0;
  logic fft_ready;
  logic [95:0] fft_data = '0;
  logic [11:0] fft_index = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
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
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_index(fft_index),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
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
      $fatal(1, "pdcch_idle_stall_tb failed");
    end
  endfunction

  function automatic void abort_run(input string message);
    fail(message);
    finish_run();
  endfunction

  // Job under test
  string job_label = "";
  int job_number = 0;
  logic [3:0] job_tag = '0;
  int job_words = 0;
  int words_seen = 0;
  int word_mismatches = 0;
  int jobs_done = 0;

  // Both streaming neighbours
  logic [107:0] west_beats [$];
  logic [63:0] east_words [$];
  logic [3:0] east_tags [$];

  // Case data from the reference model
  logic [31:0] case_jobs [0:1023];
  logic [107:0] case_beats [0:16383];
  logic [63:0] case_words [0:8191];
  logic [107:0] next_beats [$];
  logic [63:0] next_words [$];
  logic [31:0] next_settings [4];
  string next_label = "";

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Read one job of a case and check its sizes against its CORESET
  task automatic load_job(input string name, input int index);
    string prefix = {case_dir, "/", name};
    logic [31:0] coreset;
    int groups;
    int reg_total;
    int beat_count;
    int beat_base;
    int word_count;
    int word_base;

    if (!file_exists({prefix, ".jobs.hex"}) || !file_exists({prefix, ".beats.hex"}) || !file_exists({prefix, ".llr.hex"}))
      abort_run({"cannot read the case files ", prefix, ".*.hex"});
    $readmemh({prefix, ".jobs.hex"}, case_jobs);
    $readmemh({prefix, ".beats.hex"}, case_beats);
    $readmemh({prefix, ".llr.hex"}, case_words);
    if ($isunknown(case_jobs[0]) || index >= int'(case_jobs[0]))
      abort_run($sformatf("case %s has no job %0d", name, index));

    for (int field = 0; field < 4; field++) next_settings[field] = case_jobs[1 + 8 * index + field];
    coreset = next_settings[0];
    groups = $countones(coreset[15:0]);
    reg_total = 6 * groups * int'(coreset[17:16]);
    beat_count = int'(case_jobs[5 + 8 * index]);
    beat_base = int'(case_jobs[6 + 8 * index]);
    word_count = int'(case_jobs[7 + 8 * index]);
    word_base = int'(case_jobs[8 + 8 * index]);
    if (reg_total == 0 || beat_count != 6 * reg_total || word_count != (9 * reg_total + 3) / 4)
      abort_run($sformatf("case %s job %0d: %0d beats and %0d words do not fit CORESET 0x%08h", name, index,
                          beat_count, word_count, coreset));

    next_beats.delete();
    next_words.delete();
    for (int beat = 0; beat < beat_count; beat++) begin
      if (case_beats[beat_base + beat][107:96] !== 12'(2 * beat))
        abort_run($sformatf("case %s job %0d: beat %0d has index %0d", name, index, beat,
                            case_beats[beat_base + beat][107:96]));
      next_beats.push_back(case_beats[beat_base + beat]);
    end
    for (int word = 0; word < word_count; word++) begin
      if ($isunknown(case_words[word_base + word]))
        abort_run($sformatf("case %s job %0d: word %0d missing from the LLR file", name, index, word));
      next_words.push_back(case_words[word_base + word]);
    end
    next_label = $sformatf("%s #%0d", name, index);
    $display("case %s job %0d: %0d REG, %0d beats, %0d words, tag %0d", name, index, reg_total, beat_count,
             word_count, next_settings[3][27:24]);
  endtask

  // East stall phases
  typedef enum int {EAST_STREAM, EAST_OFFER, EAST_HOLD, EAST_TAKE, EAST_FALL} east_phase_t;
  east_phase_t east_phase = EAST_STREAM;
  bit ready_next = 0;
  bit checks_armed = 0;
  logic [63:0] held_data;
  logic [3:0] held_tag;
  int held_cycles = 0;
  bit hold_reported = 0;
  int stalls_done = 0;
  longint offer_cycle = 0;
  longint take_cycle = 0;

  // Take one west beat
  function automatic void take_beat();
    if (west_beats.size() == 0) begin
      fail("west beat taken while the bench offered none");
      return;
    end
    if ({fft_index, fft_data} !== west_beats[0]) fail("bench fault: offered beat differs from the queue head");
    void'(west_beats.pop_front());
  endfunction

  // Take one east word and compare it
  function automatic void take_word();
    logic [63:0] expected_data;
    logic [3:0] expected_tag;
    if (east_words.size() == 0) begin
      fail($sformatf("east word 0x%016h tag %0d taken while none was expected", dec_data, dec_tag));
      return;
    end
    expected_data = east_words.pop_front();
    expected_tag = east_tags.pop_front();
    if (dec_data !== expected_data || dec_tag !== expected_tag) begin
      word_mismatches = word_mismatches + 1;
      if (word_mismatches <= 4)
        fail($sformatf("job %0d (%s) word %0d of %0d: expected 0x%016h tag %0d, seen 0x%016h tag %0d", job_number,
                       job_label, words_seen, job_words, expected_data, expected_tag, dec_data, dec_tag));
      else
        error_count = error_count + 1;
    end
    words_seen = words_seen + 1;
    if (words_seen == job_words) begin
      jobs_done = jobs_done + 1;
      $display("cycle %0d: job %0d (%s) drained, %0d words, %0d wrong", core_cycle, job_number, job_label,
               job_words, word_mismatches);
    end
  endfunction

  // Hold the job's last word, then take it in one cycle. A clock gate that closes while the port holds this word
  // with dec_ready low leaves the word stuck or lets it be taken twice, so nothing else is in flight meanwhile.
  function automatic void step_stall();
    case (east_phase)
      EAST_STREAM:
        if (east_words.size() == 1) east_phase = EAST_OFFER;
      EAST_OFFER:
        if (dec_valid === 1'b1) begin
          offer_cycle = core_cycle;
          held_data = dec_data;
          held_tag = dec_tag;
          held_cycles = 1;
          hold_reported = 0;
          east_phase = EAST_HOLD;
          $display("cycle %0d: last word 0x%016h tag %0d offered, dec_ready held low for %0d cycles", core_cycle,
                   dec_data, dec_tag, STALL_CYCLES);
        end
      EAST_HOLD: begin
        if ((dec_valid !== 1'b1 || dec_data !== held_data || dec_tag !== held_tag) && !hold_reported) begin
          fail($sformatf("stalled last word 0x%016h tag %0d became valid %b 0x%016h tag %0d after %0d cycles",
                         held_data, held_tag, dec_valid, dec_data, dec_tag, held_cycles));
          hold_reported = 1;
        end
        held_cycles = held_cycles + 1;
        if (held_cycles == STALL_CYCLES) east_phase = EAST_TAKE;
      end
      EAST_TAKE: begin
        take_cycle = core_cycle;
        if (dec_valid !== 1'b1) fail("last word withdrawn before dec_ready rose");
        else $display("cycle %0d: last word taken after %0d stalled cycles", core_cycle, held_cycles);
        east_phase = EAST_FALL;
      end
      EAST_FALL: begin
        if (dec_valid !== 1'b0)
          fail($sformatf("dec_valid is %b one cycle after the last word was taken (0x%016h tag %0d)", dec_valid,
                         dec_data, dec_tag));
        else
          $display("cycle %0d: dec_valid low after the last word", core_cycle);
        stalls_done = stalls_done + 1;
        east_phase = EAST_STREAM;
      end
    endcase
    ready_next = (east_phase == EAST_STREAM && east_words.size() > 0) || east_phase == EAST_TAKE;
  endfunction

  // Core-side port monitor
  logic prev_dec_valid = 1'b0;
  logic prev_dec_ready = 1'b0;
  logic [63:0] prev_dec_data = '0;
  logic [3:0] prev_dec_tag = '0;
  bit ready_reported = 0;
  bit offer_reported = 0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (checks_armed) begin

      // check the control outputs are known and expected
      if ($isunknown({fft_ready, dec_valid, dec_tag}))
        fail($sformatf("unknown control output: fft_ready %b dec_valid %b dec_tag %b", fft_ready, dec_valid, dec_tag));
      if (fft_ready === 1'b1 && west_beats.size() == 0) begin
        if (!ready_reported) fail("fft_ready high while no job is loading");
        ready_reported = 1;
      end else begin
        ready_reported = 0;
      end
      if (dec_valid === 1'b1 && east_words.size() == 0) begin
        if (!offer_reported) fail($sformatf("dec_valid high with word 0x%016h while none is expected", dec_data));
        offer_reported = 1;
      end else begin
        offer_reported = 0;
      end

      // check an offered word holds until it is taken
      if (prev_dec_valid === 1'b1 && prev_dec_ready === 1'b0 &&
          (dec_valid !== 1'b1 || dec_data !== prev_dec_data || dec_tag !== prev_dec_tag))
        fail($sformatf("east word changed before it was taken: 0x%016h tag %0d became valid %b 0x%016h tag %0d",
                       prev_dec_data, prev_dec_tag, dec_valid, dec_data, dec_tag));

      if (fft_valid === 1'b1 && fft_ready === 1'b1) take_beat();
      if (dec_valid === 1'b1 && dec_ready === 1'b1) take_word();
      step_stall();
    end
    prev_dec_valid = dec_valid;
    prev_dec_ready = dec_ready;
    prev_dec_data = dec_data;
    prev_dec_tag = dec_tag;
  end

  // FFT buffer model
  always @(negedge core_clk)
    if (west_beats.size() > 0) begin
      fft_valid <= 1'b1;
      {fft_index, fft_data} <= west_beats[0];
    end else begin
      fft_valid <= 1'b0;
    end

  // Polar decoder model. dec_ready stays low while no word is expected, so a word offered again after its take
  // stays visible to the monitor.
  always @(negedge core_clk) dec_ready <= ready_next;

  // Register host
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

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // STATUS with DONE as the bench counts it
  function automatic logic [31:0] status_word(input logic [31:0] bits);
    return bits | (32'(jobs_done % 256) << 16);
  endfunction

  task automatic expect_status(input logic [31:0] expected, input string what, output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
    if (value !== expected) fail($sformatf("STATUS %s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Resets for at least their minimum lengths
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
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
    checks_armed = 1;
    $display("cycle %0d: both resets released", core_cycle);
  endtask

  // Read ID and clear RESET_SEEN
  task automatic bring_up();
    logic [31:0] id;
    logic [31:0] status;
    reg_read(ADDR_ID, id);
    if (id[31:4] !== 28'h5044431 || id[3:0] < 2 || id[3:0] > 4)
      fail($sformatf("ID reads 0x%08h, expected 0x5044431 and LANES 2 to 4", id));
    expect_status(ST_RESET_SEEN, "after reset", status);
    reg_write_value(ADDR_STATUS, ST_RESET_SEEN);
    expect_status(32'h0, "after clearing RESET_SEEN", status);
    $display("cycle %0d: ID 0x%08h, LANES %0d, RESET_SEEN cleared", core_cycle, id, id[3:0]);
  endtask

  // Program the loaded job, queue it on both neighbours and ring the doorbell
  task automatic ring_job(output longint doorbell_cycle);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 200) abort_run("QUEUED did not clear within 200 polls");
    end while ((status & ST_QUEUED) != 0);
    for (int index = 0; index < 4; index++) reg_write_value(ADDR_CORESET + 8'(4 * index), next_settings[index]);

    job_number = job_number + 1;
    job_label = next_label;
    job_tag = next_settings[3][27:24];
    job_words = next_words.size();
    words_seen = 0;
    word_mismatches = 0;
    foreach (next_beats[beat]) west_beats.push_back(next_beats[beat]);
    foreach (next_words[word]) begin
      east_words.push_back(next_words[word]);
      east_tags.push_back(job_tag);
    end

    reg_write_value(ADDR_DOORBELL, 32'h1);
    doorbell_cycle = core_cycle;
    reg_read(ADDR_STATUS, status);
    if ((status & (ST_REFUSED | ST_RESET_SEEN)) != 0)
      abort_run($sformatf("doorbell of job %0d (%s) refused, STATUS 0x%08h", job_number, job_label, status));
    $display("cycle %0d: job %0d (%s) rung, STATUS 0x%08h", doorbell_cycle, job_number, job_label, status);
  endtask

  // Wait for the stall on the job's last word and check STATUS in its middle
  task automatic drain_job(input longint doorbell_cycle);
    logic [31:0] status;
    int stalls_before = stalls_done;

    while (east_phase != EAST_HOLD) begin
      @(negedge core_clk);
      if (core_cycle - doorbell_cycle > JOB_TIMEOUT)
        abort_run($sformatf("job %0d: %0d of %0d words and %0d beats left, no last word offered within %0d cycles",
                            job_number, east_words.size(), job_words, west_beats.size(), JOB_TIMEOUT));
    end

    // read STATUS while the last word waits
    repeat (16) @(negedge core_clk);
    expect_status(status_word(ST_DRAINING), "with the last word stalled", status);
    @(negedge core_clk);
    if (east_phase != EAST_HOLD) fail("bench fault: the STATUS read outlasted the stall");
    $display("cycle %0d: STATUS 0x%08h with the last word stalled %0d cycles", core_cycle, status, held_cycles);

    while (stalls_done == stalls_before) begin
      @(negedge core_clk);
      if (core_cycle - offer_cycle > STALL_CYCLES + 100) abort_run("bench fault: the stall did not end");
    end
    if (words_seen != job_words || east_words.size() != 0)
      abort_run($sformatf("job %0d: %0d of %0d words taken after the stall", job_number, words_seen, job_words));
  endtask

  // Stay idle from a cycle on, then check STATUS
  task automatic stay_idle(input longint since, input int cycles, input logic [31:0] done_before);
    logic [31:0] status;
    while (core_cycle < since + cycles) @(negedge core_clk);
    expect_status(status_word(32'h0), "when idle", status);
    if (status[23:16] !== done_before[7:0] + 8'd1)
      fail($sformatf("DONE went from %0d to %0d over one job", done_before, status[23:16]));
    $display("cycle %0d: idle since cycle %0d, STATUS 0x%08h, DONE %0d to %0d, nothing queued", core_cycle, since,
             status, done_before, status[23:16]);
  endtask

  // Main sequence
  initial begin : main
    longint first_doorbell;
    longint second_doorbell;
    longint first_offer;
    longint first_take;
    longint second_offer;
    longint second_take;
    int core_reset_cycles;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";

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

    power_on_reset();
    bring_up();

    // run a full CORESET with a stall on its last word
    load_job("basic", 0);
    ring_job(first_doorbell);
    drain_job(first_doorbell);
    first_offer = offer_cycle;
    first_take = take_cycle;

    // idle, then wake the block with a padded job
    stay_idle(first_take, IDLE_CYCLES, 32'd0);
    load_job("sizes", 0);
    ring_job(second_doorbell);
    $display("idle span from cycle %0d to the doorbell at cycle %0d, %0d cycles", first_take, second_doorbell,
             second_doorbell - first_take);
    drain_job(second_doorbell);
    second_offer = offer_cycle;
    second_take = take_cycle;
    stay_idle(second_take, FINAL_IDLE_CYCLES, 32'd1);

    // report the cycles and finish away from every clock edge
    $display("job 1: last word offered at cycle %0d, taken at cycle %0d", first_offer, first_take);
    $display("job 2: last word offered at cycle %0d, taken at cycle %0d", second_offer, second_take);
    #(core_half_ns / 2.0);
    $display("finished at cycle %0d with %0d errors", core_cycle, error_count);
    finish_run();
  end

endmodule
