// PDCCH demodulator top-level testbench
`timescale 1ns/1ps

module pdcch_tb;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_DOORBELL = 8'h08;
  localparam logic [7:0] ADDR_CORESET = 8'h10;
  localparam logic [7:0] ADDR_SHIFT_CRB = 8'h14;
  localparam logic [7:0] ADDR_SCRAMBLE = 8'h18;
  localparam logic [7:0] ADDR_DEMAP = 8'h1C;

  localparam logic [31:0] MASK_CORESET = 32'h3313_FFFF;
  localparam logic [31:0] MASK_SHIFT_CRB = 32'h01FF_01FF;
  localparam logic [31:0] MASK_SCRAMBLE = 32'h0FFF_FFFF;
  localparam logic [31:0] MASK_DEMAP = 32'h0F0F_7FFF;

  localparam logic [31:0] ST_QUEUED = 32'h0000_0001;
  localparam logic [31:0] ST_LOADING = 32'h0000_0002;
  localparam logic [31:0] ST_PASSES = 32'h0000_0004;
  localparam logic [31:0] ST_DRAINING = 32'h0000_0008;
  localparam logic [31:0] ST_RESET_SEEN = 32'h0000_0100;
  localparam logic [31:0] ST_REFUSED = 32'h0000_0200;
  localparam logic [31:0] ST_INDEX_ERROR = 32'h0000_0400;
  localparam logic [31:0] ST_ACTIVITY = 32'h0000_000F;
  localparam logic [31:0] ST_STICKY = 32'h0000_0700;

  // Bench sizes
  localparam int CASE_JOB_LINES = 1024;
  localparam int CASE_BEAT_LINES = 16384;
  localparam int CASE_WORD_LINES = 8192;
  localparam int MAX_JOBS = 1024;
  localparam int REG_TIMEOUT = 400;
  localparam int PRINT_LIMIT = 60;

  // Clock periods
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.377;
  localparam real REG_RESET_NS = 8 * REG_PERIOD_NS;
  real period_ns = 0.9042;
  real core_half_ns = 0.452;
  real core_period_ns = 0.904;
  real core_reset_ns = 28.928;

  // Run options
  string test_name = "basic";
  int seed = 1;
  int lanes = 0;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures
  int error_count = 0;
  longint core_cycle = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= PRINT_LIMIT)
      $display("ERROR %t, cycle %0d: %s", $realtime, core_cycle, message);
    else if (error_count == PRINT_LIMIT + 1)
      $display("ERROR further failures are counted but not printed");
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void abort_run(input string message);
    fail(message);
    $display("stopping %s after a fatal failure", test_name);
    finish_run();
  endfunction

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // Case data from the reference model
  string case_name = "";
  int case_job_count = 0;
  logic [31:0] case_jobs [0:CASE_JOB_LINES-1];
  logic [107:0] case_beats [0:CASE_BEAT_LINES-1];
  logic [63:0] case_words [0:CASE_WORD_LINES-1];

  function automatic logic [31:0] case_field(input int job, input int field);
    return case_jobs[1 + 8 * job + field];
  endfunction

  function automatic logic [3:0] case_tag(input int job);
    logic [31:0] demap = case_field(job, 3);
    return demap[27:24];
  endfunction

  function automatic int group_count(input logic [15:0] groups);
    int count = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      count += int'(groups[bit_index]);
    return count;
  endfunction

  function automatic int reg_count_of(input logic [31:0] coreset);
    return 6 * group_count(coreset[15:0]) * int'(coreset[17:16]);
  endfunction

  function automatic int words_of(input int reg_total);
    return (9 * reg_total + 3) / 4;
  endfunction

  task automatic load_case_files(input string name);
    string path;
    int handle;
    int reg_total;
    int beat_count;
    int beat_base;
    int word_count;
    int word_base;
    logic [31:0] coreset;
    string mapping;

    // check the files exist
    foreach (case_jobs[i]) case_jobs[i] = '1;
    foreach (case_beats[i]) case_beats[i] = '1;
    foreach (case_words[i]) case_words[i] = '1;
    path = {"tests/cases/", name, ".jobs.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) abort_run({"cannot read ", path});
    $fclose(handle);
    $readmemh(path, case_jobs);
    path = {"tests/cases/", name, ".beats.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) abort_run({"cannot read ", path});
    $fclose(handle);
    $readmemh(path, case_beats);
    path = {"tests/cases/", name, ".llr.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) abort_run({"cannot read ", path});
    $fclose(handle);
    $readmemh(path, case_words);

    // check the job table against the geometry
    case_name = name;
    case_job_count = int'(case_jobs[0]);
    if (case_job_count < 1 || case_job_count > (CASE_JOB_LINES - 1) / 8)
      abort_run($sformatf("case %s: job count %0d out of range", name, case_job_count));
    $display("case %s: %0d jobs", name, case_job_count);
    for (int job = 0; job < case_job_count; job++) begin
      coreset = case_field(job, 0);
      reg_total = reg_count_of(coreset);
      beat_count = int'(case_field(job, 4));
      beat_base = int'(case_field(job, 5));
      word_count = int'(case_field(job, 6));
      word_base = int'(case_field(job, 7));
      if (reg_total == 0 || beat_count != 6 * reg_total || word_count != words_of(reg_total))
        abort_run($sformatf("case %s job %0d: %0d beats and %0d words do not fit CORESET 0x%08h", name, job,
                            beat_count, word_count, coreset));
      if (beat_base + beat_count > CASE_BEAT_LINES || word_base + word_count > CASE_WORD_LINES)
        abort_run($sformatf("case %s job %0d: lines beyond the bench's arrays", name, job));
      for (int beat = 0; beat < beat_count; beat++)
        if (case_beats[beat_base + beat][107:96] != 12'(2 * beat))
          abort_run($sformatf("case %s job %0d: beat line %0d has index %0d, expected %0d", name, job,
                              beat_base + beat, case_beats[beat_base + beat][107:96], 2 * beat));
      mapping = coreset[20] ? "interleaved" : "non-interleaved";
      $display("  job %0d: %0d RB x %0d, %s, tag %0d, %0d beats, %0d words", job, reg_total / int'(coreset[17:16]),
               coreset[17:16], mapping, case_tag(job), beat_count, word_count);
    end
  endtask

  // Job bookkeeping
  int job_total = 0;
  string job_label [MAX_JOBS];
  int job_beats [MAX_JOBS];
  int job_beats_taken [MAX_JOBS];
  int job_words [MAX_JOBS];
  int job_words_seen [MAX_JOBS];
  int job_mismatches [MAX_JOBS];
  longint job_first_beat [MAX_JOBS];
  longint job_last_beat [MAX_JOBS];
  bit job_closed [MAX_JOBS];

  // Model queues of both streaming neighbours
  logic [107:0] west_beats [$];
  int west_jobs [$];
  logic [63:0] east_words [$];
  logic [3:0] east_tags [$];
  int east_jobs [$];
  bit east_checked [$];

  int load_pending = 0;
  bit load_unknown = 0;
  int done_since_reset = 0;

  function automatic int new_job(input string label, input logic [3:0] tag, input int beats, input int words);
    int job = job_total;
    if (job >= MAX_JOBS) abort_run("too many jobs for the bench");
    job_total = job_total + 1;
    job_label[job] = label;
    job_beats[job] = beats;
    job_beats_taken[job] = 0;
    job_words[job] = words;
    job_words_seen[job] = 0;
    job_mismatches[job] = 0;
    job_first_beat[job] = -1;
    job_last_beat[job] = -1;
    job_closed[job] = 0;
    load_pending = load_pending + 1;
    return job;
  endfunction

  // Queue a job of the loaded case, optionally with one repeated beat after beat duplicate_after
  function automatic int push_case_job(input int index, input logic [3:0] tag, input bit check_data,
                                       input int duplicate_after);
    int beat_count = int'(case_field(index, 4));
    int beat_base = int'(case_field(index, 5));
    int word_count = int'(case_field(index, 6));
    int word_base = int'(case_field(index, 7));
    int job = new_job($sformatf("%s #%0d", case_name, index), tag, beat_count, word_count);
    for (int beat = 0; beat < beat_count; beat++) begin
      west_beats.push_back(case_beats[beat_base + beat]);
      west_jobs.push_back(job);
      if (beat == duplicate_after) begin
        west_beats.push_back(case_beats[beat_base + beat]);
        west_jobs.push_back(-1);
      end
    end
    for (int word = 0; word < word_count; word++) begin
      east_words.push_back(case_words[word_base + word]);
      east_tags.push_back(tag);
      east_jobs.push_back(job);
      east_checked.push_back(check_data);
    end
    return job;
  endfunction

  // Queue a job of random samples whose words are checked for count and tag only
  function automatic int push_random_job(input int reg_total, input logic [3:0] tag);
    int beat_count = 6 * reg_total;
    int word_count = words_of(reg_total);
    int job = new_job($sformatf("random %0d REG", reg_total), tag, beat_count, word_count);
    for (int beat = 0; beat < beat_count; beat++) begin
      west_beats.push_back({12'(2 * beat), random32(), random32(), random32()});
      west_jobs.push_back(job);
    end
    for (int word = 0; word < word_count; word++) begin
      east_words.push_back('0);
      east_tags.push_back(tag);
      east_jobs.push_back(job);
      east_checked.push_back(1'b0);
    end
    return job;
  endfunction

  // Queue beats that belong to no job, ahead of the next job
  function automatic void push_stale_beats(input int index, input int first_beat, input int count);
    int beat_base = int'(case_field(index, 5));
    for (int beat = first_beat; beat < first_beat + count && beat < int'(case_field(index, 4)); beat++) begin
      west_beats.push_back(case_beats[beat_base + beat]);
      west_jobs.push_back(-1);
    end
  endfunction

  // Clocks
  realtime core_edge_time = 0;
  realtime reg_edge_time = 0;

  // Neighbour behaviour
  bit random_phase = 0;
  bit fft_pause = 0;
  bit fft_stall = 0;
  bit dec_stall = 0;
  bit dec_hold = 0;
  bit fft_taken = 0;
  bit core_armed = 0;
  bit reg_armed = 0;

  // Take one west beat
  function automatic void take_beat();
    int job;
    fft_taken = 1;
    if (west_beats.size() == 0) begin
      fail("a west beat was taken while the bench offered none");
      return;
    end
    if ({fft_index, fft_data} !== west_beats[0])
      fail("bench fault: offered beat differs from the queue head");
    void'(west_beats.pop_front());
    job = west_jobs.pop_front();
    if (job < 0) return;
    if (job_beats_taken[job] == 0) job_first_beat[job] = core_cycle;
    job_last_beat[job] = core_cycle;
    job_beats_taken[job] = job_beats_taken[job] + 1;
    if (job_beats_taken[job] == job_beats[job]) load_pending = load_pending - 1;
  endfunction

  // Take one east word and compare it
  function automatic void take_word();
    int job;
    int word;
    logic [63:0] expected_data;
    logic [3:0] expected_tag;
    bit checked;
    if (east_words.size() == 0) begin
      fail($sformatf("east word 0x%016h tag %0d taken while none was expected", dec_data, dec_tag));
      return;
    end
    expected_data = east_words.pop_front();
    expected_tag = east_tags.pop_front();
    job = east_jobs.pop_front();
    checked = east_checked.pop_front();
    word = job_words_seen[job];
    if (dec_tag !== expected_tag || (checked && dec_data !== expected_data)) begin
      job_mismatches[job] = job_mismatches[job] + 1;
      if (job_mismatches[job] <= 4)
        fail($sformatf("job %0d (%s) word %0d of %0d: expected 0x%016h tag %0d, seen 0x%016h tag %0d", job,
                       job_label[job], word, job_words[job], expected_data, expected_tag, dec_data, dec_tag));
      else
        error_count = error_count + 1;
    end
    job_words_seen[job] = word + 1;
    if (job_words_seen[job] == job_words[job]) begin
      job_closed[job] = 1;
      done_since_reset = done_since_reset + 1;
      $display("cycle %0d: job %0d (%s) drained, %0d words with tag %0d, %0d wrong", core_cycle, job,
               job_label[job], job_words[job], expected_tag, job_mismatches[job]);
    end
  endfunction

  // Drop the jobs that a core reset aborts
  function automatic void drop_core_jobs();
    for (int job = 0; job < job_total; job++)
      if (!job_closed[job]) begin
        job_closed[job] = 1;
        $display("cycle %0d: job %0d (%s) aborted by core reset after %0d of %0d beats and %0d of %0d words",
                 core_cycle, job, job_label[job], job_beats_taken[job], job_beats[job], job_words_seen[job],
                 job_words[job]);
      end
    east_words.delete();
    east_tags.delete();
    east_jobs.delete();
    east_checked.delete();
    done_since_reset = 0;
  endfunction

  // Core-side port monitor
  int core_reset_edges = 0;
  logic prev_core_rst_n = 1'b0;
  logic prev_dec_valid = 1'b0;
  logic prev_dec_ready = 1'b0;
  logic [63:0] prev_dec_data = '0;
  logic [3:0] prev_dec_tag = '0;
  bit ready_reported = 0;
  bit offer_reported = 0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;

    // check the ports close in reset
    if (core_rst_n !== 1'b1) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 4 && fft_ready !== 1'b0)
        fail($sformatf("fft_ready is %b at core edge %0d of core reset", fft_ready, core_reset_edges));
      if (core_reset_edges >= 4 && dec_valid !== 1'b0)
        fail($sformatf("dec_valid is %b at core edge %0d of core reset", dec_valid, core_reset_edges));
      if (core_reset_edges == 4 && !random_phase) drop_core_jobs();
    end else begin
      core_reset_edges = 0;
    end

    // check the ports out of reset
    if (core_armed && !random_phase && core_rst_n === 1'b1 && prev_core_rst_n === 1'b1) begin
      if ($isunknown({fft_ready, dec_valid, dec_tag}))
        fail($sformatf("unknown control output: fft_ready %b dec_valid %b dec_tag %b", fft_ready, dec_valid, dec_tag));
      if (fft_ready === 1'b1 && load_pending == 0 && !load_unknown) begin
        if (!ready_reported) fail("fft_ready high while no job of this bench is loading");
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
      if (prev_dec_valid === 1'b1 && prev_dec_ready === 1'b0 &&
          (dec_valid !== 1'b1 || dec_data !== prev_dec_data || dec_tag !== prev_dec_tag))
        fail($sformatf("east word changed before it was taken: 0x%016h tag %0d became valid %b 0x%016h tag %0d",
                       prev_dec_data, prev_dec_tag, dec_valid, dec_data, dec_tag));
    end

    // transfers
    if (!random_phase && fft_valid === 1'b1 && fft_ready === 1'b1) take_beat();
    if (core_armed && !random_phase && dec_valid === 1'b1 && dec_ready === 1'b1) take_word();

    prev_core_rst_n = core_rst_n;
    prev_dec_valid = dec_valid;
    prev_dec_ready = dec_ready;
    prev_dec_data = dec_data;
    prev_dec_tag = dec_tag;
  end

  // check handshake outputs move only at clock edges
  always @(fft_ready or dec_valid)
    if (core_armed && $realtime != core_edge_time)
      fail($sformatf("fft_ready or dec_valid changed away from a core_clk edge (fft_ready %b dec_valid %b)",
                     fft_ready, dec_valid));

  always @(reg_ack)
    if (reg_armed && $realtime != reg_edge_time)
      fail($sformatf("reg_ack changed to %b away from a reg_clk edge", reg_ack));

  // FFT buffer model
  always @(negedge core_clk) begin
    if (random_phase) begin
      fft_valid <= 1'(random32());
      fft_data <= {random32(), random32(), random32()};
      fft_index <= 12'(random32());
    end else if (core_rst_n !== 1'b1) begin
      // discard queued beats, as the buffer must in core reset
      west_beats.delete();
      west_jobs.delete();
      load_pending = 0;
      load_unknown = 0;
      fft_valid <= 1'b0;
      fft_data <= {random32(), random32(), random32()};
      fft_index <= 12'(random32());
    end else if (fft_valid === 1'b1 && !fft_taken) begin
      // hold the offered beat until it is taken
    end else if (west_beats.size() > 0 && !fft_pause && !(fft_stall && chance(30))) begin
      fft_valid <= 1'b1;
      {fft_index, fft_data} <= west_beats[0];
    end else begin
      fft_valid <= 1'b0;
      fft_data <= {random32(), random32(), random32()};
      fft_index <= 12'(random32());
    end
    fft_taken = 0;
  end

  // Polar decoder model
  always @(negedge core_clk) begin
    if (random_phase)
      dec_ready <= 1'(random32());
    else if (dec_hold)
      dec_ready <= 1'b0;
    else if (dec_stall)
      dec_ready <= chance(60);
    else
      dec_ready <= 1'b1;
  end

  // Register port monitor
  int reg_reset_edges = 0;
  logic prev_reg_rst_n = 1'b0;
  logic prev_reg_req = 1'b0;
  logic prev_reg_ack = 1'b0;
  logic prev_reg_write = 1'b0;
  logic [7:0] prev_reg_addr = '0;
  logic [31:0] prev_reg_wdata = '0;
  logic [31:0] prev_reg_rdata = '0;
  longint reg_edge_count = 0;
  longint request_rise_reg_edge = 0;
  longint request_rise_core_cycle = 0;
  longint ack_fall_reg_edge = 0;
  longint ack_fall_core_cycle = 0;
  longint ack_rise_reg_edge = 0;
  int reg_ack_rises = 0;

  // count every rise of reg_ack, also those that the host misses in a register reset
  always @(posedge reg_ack) reg_ack_rises = reg_ack_rises + 1;

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    reg_edge_count = reg_edge_count + 1;
    if (reg_req === 1'b1 && prev_reg_req !== 1'b1) begin
      request_rise_reg_edge = reg_edge_count;
      request_rise_core_cycle = core_cycle;
    end
    if (reg_ack === 1'b1 && prev_reg_ack !== 1'b1) ack_rise_reg_edge = reg_edge_count;
    if (reg_ack !== 1'b1 && prev_reg_ack === 1'b1) begin
      ack_fall_reg_edge = reg_edge_count;
      ack_fall_core_cycle = core_cycle;
    end

    // check reg_ack closes in reset
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges = reg_reset_edges + 1;
      if (reg_reset_edges >= 4 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b at reg edge %0d of register reset", reg_ack, reg_reset_edges));
    end else begin
      reg_reset_edges = 0;
    end

    // check the four-phase handshake on both sides
    if (reg_armed && !random_phase && reg_rst_n === 1'b1 && prev_reg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && prev_reg_ack === 1'b0 && prev_reg_req !== 1'b1)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && prev_reg_ack === 1'b1 && prev_reg_req === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && prev_reg_ack === 1'b1 && reg_rdata !== prev_reg_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", prev_reg_rdata, reg_rdata));
      if (prev_reg_req === 1'b1 && prev_reg_ack !== 1'b1 &&
          (reg_req !== 1'b1 || reg_write !== prev_reg_write || reg_addr !== prev_reg_addr ||
           reg_wdata !== prev_reg_wdata))
        fail("bench fault: request dropped or changed before reg_ack");
      if (reg_req === 1'b1 && prev_reg_req !== 1'b1 && prev_reg_ack === 1'b1)
        fail("bench fault: request raised while reg_ack was high");
    end

    prev_reg_rst_n = reg_rst_n;
    prev_reg_req = reg_req;
    prev_reg_ack = reg_ack;
    prev_reg_write = reg_write;
    prev_reg_addr = reg_addr;
    prev_reg_wdata = reg_wdata;
    prev_reg_rdata = reg_rdata;
  end

  // Random register traffic before any reset
  always @(negedge reg_clk)
    if (random_phase) begin
      reg_req <= 1'(random32());
      reg_write <= 1'(random32());
      reg_addr <= 8'(random32());
      reg_wdata <= random32();
    end

  // Register host
  localparam int COMMAND_ACCESS = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_WRITE = 2;
  localparam int COMMAND_EXPECT = 3;
  localparam int COMMAND_PROGRAM = 4;
  localparam int COMMAND_RING = 5;
  localparam int COMMAND_SUBMIT = 6;
  localparam int COMMAND_QUIET = 7;
  localparam int COMMAND_LOAD = 8;

  int host_requests = 0;
  int host_replies = 0;
  int host_command = 0;
  bit host_write = 0;
  bit host_immediate = 0;
  logic [7:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_expected = '0;
  logic [31:0] host_coreset = '0;
  logic [31:0] host_shift_crb = '0;
  logic [31:0] host_scramble = '0;
  logic [31:0] host_demap = '0;
  string host_text = "";
  int host_index = 0;
  int host_reg_total = 0;
  logic [3:0] host_tag = '0;
  bit host_check = 1;
  int host_duplicate = -1;
  longint host_timeout = 0;
  logic [31:0] host_result = '0;
  bit host_completed = 0;
  int host_job = 0;
  realtime host_ack_time = 0;

  // STATUS with its DONE count as the bench predicts it
  function automatic logic [31:0] status_word(input logic [31:0] bits);
    return bits | (32'(done_since_reset % 256) << 16);
  endfunction

  // One four-phase access; completed is 0 when a register reset cut it off
  task automatic host_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                             input bit immediate, output logic [31:0] data_out, output bit completed);
    int waited = 0;
    completed = 0;
    data_out = '0;

    // start at a falling edge once reg_ack is low, or now in the cycle a reset ends
    if (!immediate) begin
      @(negedge reg_clk);
      while (reg_rst_n !== 1'b1 || reg_ack === 1'b1) @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data_in : random32();
    reg_req = 1'b1;

    // wait for the acknowledge
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) break;
      if (reg_ack === 1'b1) begin
        data_out = reg_rdata;
        completed = 1;
        host_ack_time = $realtime;
        break;
      end
      waited = waited + 1;
      if (waited > REG_TIMEOUT)
        abort_run($sformatf("reg_ack did not rise within %0d reg_clk cycles (address 0x%02h)", REG_TIMEOUT, address));
    end

    // drop the request and wait for the acknowledge to fall
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (completed) begin
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (reg_rst_n !== 1'b1 || reg_ack !== 1'b1) break;
        waited = waited + 1;
        if (waited > REG_TIMEOUT)
          abort_run($sformatf("reg_ack did not fall within %0d reg_clk cycles", REG_TIMEOUT));
      end
    end
  endtask

  initial begin : register_host
    logic [31:0] value;
    logic [31:0] settings [4];
    bit completed;
    longint start;
    int polls;
    forever begin
      wait (host_replies != host_requests);
      case (host_command)

        // plain accesses
        COMMAND_ACCESS, COMMAND_READ, COMMAND_WRITE, COMMAND_EXPECT: begin
          host_access(host_write, host_address, host_data, host_immediate, host_result, host_completed);
          if (host_command != COMMAND_ACCESS && !host_completed)
            abort_run($sformatf("access to 0x%02h cut off by a register reset", host_address));
          if (host_command == COMMAND_EXPECT && host_result !== host_expected)
            fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", host_text, host_address, host_result,
                           host_expected));
        end

        // program the settings, ring the doorbell and queue the job on both neighbours
        COMMAND_PROGRAM, COMMAND_RING, COMMAND_SUBMIT: begin
          if (host_command == COMMAND_SUBMIT) begin
            host_coreset = case_field(host_index, 0);
            host_shift_crb = case_field(host_index, 1);
            host_scramble = case_field(host_index, 2);
            host_demap = case_field(host_index, 3);
            host_tag = case_tag(host_index);
            host_reg_total = 0;
            host_check = 1;
          end
          if (host_command != COMMAND_RING) begin
            polls = 0;
            do begin
              host_access(1'b0, ADDR_STATUS, '0, 1'b0, value, completed);
              polls = polls + 1;
              if (!completed || polls > 2000) abort_run("QUEUED did not clear within 2000 polls");
            end while (value[0]);
            settings = '{host_coreset, host_shift_crb, host_scramble, host_demap};
            for (int index = 0; index < 4; index++) begin
              host_access(1'b1, ADDR_CORESET + 8'(4 * index), settings[index], 1'b0, value, completed);
              if (!completed) abort_run("setting write cut off by a register reset");
            end
          end
          if (host_command != COMMAND_PROGRAM) begin
            load_unknown = 1;
            host_access(1'b1, ADDR_DOORBELL, 32'h1, 1'b0, value, completed);
            if (host_reg_total > 0)
              host_job = push_random_job(host_reg_total, host_tag);
            else
              host_job = push_case_job(host_index, host_tag, host_check, host_duplicate);
            load_unknown = 0;
            host_access(1'b0, ADDR_STATUS, '0, 1'b0, value, completed);
            if (!completed || (value & ST_REFUSED) != 0)
              abort_run($sformatf("doorbell of job %0d (%s) refused, STATUS 0x%08h", host_job, job_label[host_job],
                                  value));
            $display("cycle %0d: job %0d (%s) queued, tag %0d", core_cycle, host_job, job_label[host_job], host_tag);
          end
        end

        // wait until both neighbours are idle and check STATUS
        COMMAND_QUIET: begin
          start = core_cycle;
          while (east_words.size() > 0 || west_beats.size() > 0 || load_pending > 0) begin
            @(posedge core_clk);
            if (core_cycle - start > host_timeout) begin
              for (int job = 0; job < job_total; job++)
                if (!job_closed[job])
                  $display("  job %0d (%s): %0d of %0d beats taken, %0d of %0d words seen", job, job_label[job],
                           job_beats_taken[job], job_beats[job], job_words_seen[job], job_words[job]);
              abort_run($sformatf("jobs not finished within %0d cycles", host_timeout));
            end
          end
          repeat (40) @(posedge core_clk);
          host_access(1'b0, ADDR_STATUS, '0, 1'b0, value, completed);
          if (!completed || value !== status_word(host_expected))
            fail($sformatf("STATUS when idle reads 0x%08h, expected 0x%08h", value, status_word(host_expected)));
        end

        COMMAND_LOAD: load_case_files(host_text);

        default: abort_run("bench fault: unknown host command");
      endcase
      host_replies = host_replies + 1;
    end
  end

  // Hand one command to the host and wait for it
  task automatic host_run(input int command);
    host_command = command;
    host_requests = host_requests + 1;
    wait (host_replies == host_requests);
  endtask

  task automatic host_idle();
    wait (host_replies == host_requests);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output bit completed);
    host_idle();
    host_write = write;
    host_address = address;
    host_data = data_in;
    host_immediate = 0;
    host_run(COMMAND_ACCESS);
    data_out = host_result;
    completed = host_completed;
  endtask

  // Start at once, for the first reg_clk cycle after a reset
  task automatic reg_access_now(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                                output logic [31:0] data_out, output bit completed);
    host_idle();
    host_write = write;
    host_address = address;
    host_data = data_in;
    host_immediate = 1;
    host_run(COMMAND_ACCESS);
    data_out = host_result;
    completed = host_completed;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    host_idle();
    host_write = 0;
    host_address = address;
    host_immediate = 0;
    host_run(COMMAND_READ);
    data = host_result;
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    host_idle();
    host_write = 1;
    host_address = address;
    host_data = data;
    host_immediate = 0;
    host_run(COMMAND_WRITE);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    host_idle();
    host_write = 0;
    host_address = address;
    host_expected = expected;
    host_text = what;
    host_immediate = 0;
    host_run(COMMAND_EXPECT);
  endtask

  // Jobs through the register port
  task automatic program_regs(input logic [31:0] coreset, input logic [31:0] shift_crb, input logic [31:0] scramble,
                              input logic [31:0] demap);
    host_idle();
    host_coreset = coreset;
    host_shift_crb = shift_crb;
    host_scramble = scramble;
    host_demap = demap;
    host_run(COMMAND_PROGRAM);
  endtask

  // Ring the doorbell and queue the job's beats and words; reg_total > 0 selects random samples
  task automatic ring_doorbell(input int index, input int reg_total, input logic [3:0] tag, input bit check_data,
                               input int duplicate_after, output int job);
    host_idle();
    host_index = index;
    host_reg_total = reg_total;
    host_tag = tag;
    host_check = check_data;
    host_duplicate = duplicate_after;
    host_run(COMMAND_RING);
    job = host_job;
  endtask

  task automatic wait_not_queued();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 2000) abort_run("QUEUED did not clear within 2000 polls");
    end while (status[0]);
  endtask

  task automatic submit_job(input int index, input int duplicate_after, output int job);
    host_idle();
    host_index = index;
    host_duplicate = duplicate_after;
    host_run(COMMAND_SUBMIT);
    job = host_job;
  endtask

  task automatic run_job(input int index);
    int job;
    submit_job(index, -1, job);
  endtask

  task automatic wait_quiet(input longint timeout_cycles, input logic [31:0] sticky);
    host_idle();
    host_timeout = timeout_cycles;
    host_expected = sticky;
    host_run(COMMAND_QUIET);
  endtask

  task automatic load_case(input string name);
    host_idle();
    host_text = name;
    host_run(COMMAND_LOAD);
  endtask

  // Resets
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
    core_armed = 1;
    reg_armed = 1;
  endtask

  // Hold core reset for its minimum length from now
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(core_reset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  // Read ID, check the reset STATUS and clear RESET_SEEN
  task automatic bring_up();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:4] !== 28'h5044431 || id[3:0] < 2 || id[3:0] > 4)
      fail($sformatf("ID reads 0x%08h, expected 0x5044431 and LANES 2 to 4", id));
    lanes = int'(id[3:0]);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, "STATUS after reset");
    reg_write_value(ADDR_STATUS, ST_RESET_SEEN);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after clearing RESET_SEEN");
  endtask

  // Check the state that a core reset leaves, starting in the first reg_clk cycle after it
  task automatic check_after_core_reset(input string where);
    $display("cycle %0d: core reset %s released", core_cycle, where);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, {"STATUS after core reset ", where});
    expect_reg(ADDR_CORESET, 32'h0, {"CORESET after core reset ", where});
    expect_reg(ADDR_SHIFT_CRB, 32'h0, {"SHIFT_CRB after core reset ", where});
    expect_reg(ADDR_SCRAMBLE, 32'h0, {"SCRAMBLE after core reset ", where});
    expect_reg(ADDR_DEMAP, 32'h0, {"DEMAP after core reset ", where});

    // ring a valid job before RESET_SEEN is cleared
    program_regs(case_field(0, 0), case_field(0, 1), case_field(0, 2), case_field(0, 3));
    reg_write_value(ADDR_DOORBELL, 32'h1);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN | ST_REFUSED, {"doorbell before RESET_SEEN cleared ", where});
    reg_write_value(ADDR_STATUS, ST_STICKY);
    expect_reg(ADDR_STATUS, 32'h0, {"STATUS cleared ", where});
  endtask

  // Stream every job of a case back to back
  task automatic run_case_jobs(input longint timeout_cycles);
    for (int index = 0; index < case_job_count; index++) run_job(index);
    wait_quiet(timeout_cycles, 32'h0);
  endtask

  function automatic longint case_cycles_estimate();
    longint total = 0;
    for (int index = 0; index < case_job_count; index++)
      total += 5 * longint'(case_field(index, 4)) + 4 * longint'(case_field(index, 6)) + 1000;
    return total;
  endfunction

  // Runs: basic, sizes, gaps, edges, stalls
  task automatic test_stream(input string name, input bit stalls);
    load_case(name);
    power_on_reset();
    bring_up();
    fft_stall = stalls;
    dec_stall = stalls;
    if (stalls) $display("random stalls on both streaming ports, seed %0d", seed);
    run_case_jobs(4 * case_cycles_estimate());
  endtask

  // Run: workload
  task automatic test_workload();
    longint load_cycles;
    int first_job;
    real coreset_cycles;
    real coreset_limit;
    logic [31:0] coreset;
    load_case("workload");
    for (int index = 0; index < case_job_count; index++) begin
      coreset = case_field(index, 0);
      if (coreset[17:16] != 2'd3 || reg_count_of(coreset) != 144)
        abort_run($sformatf("workload job %0d is not a full 48 x 3 CORESET", index));
    end
    if (case_job_count < 3) abort_run("workload needs at least three CORESETs");
    power_on_reset();
    bring_up();
    $display("FIGURE lanes %0d", lanes);
    first_job = job_total;
    run_case_jobs(4 * case_cycles_estimate());

    // check the load rate of every CORESET
    for (int job = first_job; job < job_total; job++) begin
      load_cycles = job_last_beat[job] - job_first_beat[job] + 1;
      $display("job %0d: first west beat at cycle %0d, load %0d cycles", job, job_first_beat[job], load_cycles);
      if (load_cycles != 864)
        fail($sformatf("job %0d loaded in %0d cycles, expected 864 at full west rate", job, load_cycles));
    end
    load_cycles = job_last_beat[first_job + 1] - job_first_beat[first_job + 1] + 1;
    $display("FIGURE load_cycles %0d", load_cycles);

    // check the CORESET interval against the stated pass time and fill
    coreset_cycles = real'(job_first_beat[job_total - 1] - job_first_beat[first_job]) / real'(job_total - 1 - first_job);
    coreset_limit = 864.0 + 3.0 * (1728.0 / real'(lanes) + 16.0);
    $display("FIGURE coreset_cycles %0.1f", coreset_cycles);
    if (coreset_cycles > coreset_limit)
      fail($sformatf("one CORESET every %0.1f cycles, limit 864 + 3 x (1728 / %0d + 16) = %0.1f", coreset_cycles,
                     lanes, coreset_limit));
  endtask

  // Refused doorbell with nothing else changed
  task automatic expect_refused(input logic [31:0] coreset, input logic [31:0] scramble, input string rule);
    program_regs(coreset, 32'h0, scramble, 32'h0340_1020);
    reg_write_value(ADDR_DOORBELL, 32'h1);
    expect_reg(ADDR_STATUS, status_word(ST_REFUSED), {"doorbell refused: ", rule});
    reg_write_value(ADDR_STATUS, ST_REFUSED);
    expect_reg(ADDR_STATUS, status_word(32'h0), {"REFUSED cleared after: ", rule});
  endtask

  // Accepted doorbell of a random-sample job
  task automatic expect_accepted(input logic [31:0] coreset, input logic [31:0] scramble, input logic [3:0] tag,
                                 input string rule);
    int job;
    $display("doorbell accepted: %s", rule);
    program_regs(coreset, 32'h0000_0000, scramble, 32'h0000_1020 | (32'(tag) << 24));
    ring_doorbell(0, reg_count_of(coreset), tag, 1'b0, -1, job);
  endtask

  // Run: regs
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] pattern [4];
    logic [7:0] setting_address [4];
    logic [31:0] setting_mask [4];
    logic [31:0] kept [4];
    logic [31:0] coreset;
    int plain_index;
    int job;
    bit passes_seen;
    int polls;

    load_case("sizes");
    power_on_reset();

    // check identity and reset values
    reg_read(ADDR_ID, value);
    if (value[31:4] !== 28'h5044431 || value[3:0] < 2 || value[3:0] > 4)
      fail($sformatf("ID reads 0x%08h, expected 0x5044431 and LANES 2 to 4", value));
    lanes = int'(value[3:0]);
    $display("FIGURE lanes %0d", lanes);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, "STATUS reset value");
    expect_reg(ADDR_DOORBELL, 32'h0, "DOORBELL reads 0");
    setting_address = '{ADDR_CORESET, ADDR_SHIFT_CRB, ADDR_SCRAMBLE, ADDR_DEMAP};
    setting_mask = '{MASK_CORESET, MASK_SHIFT_CRB, MASK_SCRAMBLE, MASK_DEMAP};
    for (int index = 0; index < 4; index++) expect_reg(setting_address[index], 32'h0, "setting reset value");
    reg_write_value(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, value, "ID after a write");

    // check every setting field both ways
    $display("setting fields");
    pattern = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int index = 0; index < 4; index++)
      for (int trial = 0; trial < 4; trial++) begin
        reg_write_value(setting_address[index], pattern[trial]);
        expect_reg(setting_address[index], pattern[trial] & setting_mask[index], "setting field read-back");
      end

    // check address bits 1:0 are ignored
    reg_write_value(ADDR_SHIFT_CRB | 8'h3, 32'h0123_4567);
    expect_reg(ADDR_SHIFT_CRB | 8'h1, 32'h0123_4567 & MASK_SHIFT_CRB, "SHIFT_CRB through byte address 0x15");
    expect_reg(ADDR_SHIFT_CRB, 32'h0123_4567 & MASK_SHIFT_CRB, "SHIFT_CRB after a write to 0x17");
    expect_reg(ADDR_ID | 8'h2, value, "ID through byte address 0x02");

    // check unlisted addresses
    $display("unlisted addresses");
    for (int index = 0; index < 4; index++) begin
      kept[index] = random32() & setting_mask[index];
      reg_write_value(setting_address[index], kept[index]);
    end
    for (int address = 8'h0C; address < 256; address += 4)
      if (address == 8'h0C || address >= 8'h20) begin
        reg_write_value(8'(address), 32'hFFFF_FFFF);
        expect_reg(8'(address), 32'h0, "unlisted address");
      end
    for (int index = 0; index < 4; index++)
      expect_reg(setting_address[index], kept[index], "setting after writes to unlisted addresses");
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, "STATUS after writes to unlisted addresses");

    // check STATUS ignores writes outside bits 10:8
    reg_write_value(ADDR_STATUS, ~ST_STICKY);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, "STATUS after writing its read-only bits");

    // refuse while RESET_SEEN is set
    $display("doorbell rules");
    program_regs(case_field(0, 0), case_field(0, 1), case_field(0, 2), case_field(0, 3));
    reg_write_value(ADDR_DOORBELL, 32'h1);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN | ST_REFUSED, "doorbell refused while RESET_SEEN");
    reg_write_value(ADDR_STATUS, ST_REFUSED);
    expect_reg(ADDR_STATUS, ST_RESET_SEEN, "REFUSED cleared alone");
    reg_write_value(ADDR_STATUS, ST_RESET_SEEN);
    expect_reg(ADDR_STATUS, 32'h0, "RESET_SEEN cleared");
    reg_write_value(ADDR_DOORBELL, 32'h0);
    expect_reg(ADDR_STATUS, 32'h0, "DOORBELL written with 0");

    // refuse each bad CORESET
    coreset = 32'h0010_0003 | (32'd1 << 16);
    expect_refused(coreset & ~32'h1, 32'h0, "GROUPS bit 0 clear");
    expect_refused(32'h0011_01FF, 32'h0, "nine GROUPS bits");
    expect_refused(32'h0001_FFFF, 32'h0, "sixteen GROUPS bits");
    expect_refused(32'h0000_0001, 32'h0, "DURATION 0");
    expect_refused(32'h0003_0001, 32'h0C00_0000, "FIRST_SYMBOL 12 with DURATION 3");
    expect_refused(32'h0002_0001, 32'h0D00_0000, "FIRST_SYMBOL 13 with DURATION 2");
    expect_refused(32'h0001_0001, 32'h0E00_0000, "FIRST_SYMBOL 14 with DURATION 1");
    expect_refused(32'h0001_0001, 32'h0F00_0000, "FIRST_SYMBOL 15 with DURATION 1");
    expect_refused(32'h0311_0003, 32'h0, "interleaved with L code 3");
    expect_refused(32'h3011_0003, 32'h0, "interleaved with R code 3");
    expect_refused(32'h0111_0003, 32'h0, "interleaved L 3 with one symbol");
    expect_refused(32'h0112_0003, 32'h0, "interleaved L 3 with two symbols");
    expect_refused(32'h0013_0003, 32'h0, "interleaved L 2 with three symbols");
    expect_refused(32'h0211_0001, 32'h0, "6 REG with L 6 and R 2");
    expect_refused(32'h2011_0007, 32'h0, "18 REG with L 2 and R 6");
    expect_refused(32'h2212_0001, 32'h0, "12 REG with L 6 and R 6");

    // accept the limits of each rule
    expect_accepted(coreset, 32'h0, 4'd9, "interleaved 12 REG with L 2 and R 2");
    expect_accepted(32'h0003_0001, 32'h0B00_0000, 4'd10, "FIRST_SYMBOL 11 with DURATION 3");
    expect_accepted(32'h0001_807F, 32'h0, 4'd11, "eight GROUPS bits");
    expect_accepted(32'h2113_0001, 32'h0, 4'd12, "interleaved 18 REG with L 3 and R 6");
    wait_quiet(20000, 32'h0);

    // check L and R are ignored without interleaving
    plain_index = -1;
    for (int index = case_job_count - 1; index >= 0; index--)
    begin
      coreset = case_field(index, 0);
      if (!coreset[20]) plain_index = index;
    end
    if (plain_index < 0) abort_run("case sizes has no non-interleaved job");
    $display("non-interleaved job with L and R codes 3");
    program_regs(case_field(plain_index, 0) | 32'h3300_0000, case_field(plain_index, 1), case_field(plain_index, 2),
                 case_field(plain_index, 3));
    ring_doorbell(plain_index, 0, case_tag(plain_index), 1'b1, -1, job);
    wait_quiet(20000, 32'h0);

    // queue a job behind a stalled load
    $display("job queued behind a stalled load");
    fft_pause = 1;
    dec_hold = 1;
    run_job(1);
    wait_not_queued();
    expect_reg(ADDR_STATUS, status_word(ST_LOADING), "STATUS while the load waits for beats");
    run_job(2);
    expect_reg(ADDR_STATUS, status_word(ST_QUEUED | ST_LOADING), "STATUS with a job queued");

    // check writes are ignored while QUEUED
    for (int index = 0; index < 4; index++) begin
      reg_write_value(setting_address[index], ~case_field(2, index));
      expect_reg(setting_address[index], case_field(2, index), "setting written while QUEUED");
    end

    // refuse a doorbell while QUEUED
    reg_write_value(ADDR_DOORBELL, 32'h1);
    expect_reg(ADDR_STATUS, status_word(ST_QUEUED | ST_LOADING | ST_REFUSED), "doorbell while QUEUED");
    reg_write_value(ADDR_STATUS, ST_REFUSED);
    expect_reg(ADDR_STATUS, status_word(ST_QUEUED | ST_LOADING), "REFUSED cleared while QUEUED");

    // watch the passes run and the first LLR set wait for the decoder
    fft_pause = 0;
    passes_seen = 0;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & ST_PASSES) != 0) passes_seen = 1;
      if ((status & ST_DRAINING) != 0) break;
      polls = polls + 1;
      if (polls > 400) abort_run("DRAINING did not rise with the decoder stalled");
    end
    if (!passes_seen) fail("PASSES was never seen while two jobs ran");
    repeat (200) @(posedge core_clk);
    reg_read(ADDR_STATUS, status);
    if ((status & ST_DRAINING) == 0) fail($sformatf("DRAINING not held with the decoder stalled, STATUS 0x%08h", status));
    dec_hold = 0;

    // program a job while the second one runs
    run_job(3);
    wait_quiet(40000, 32'h0);

    // repeat one beat in mid-load
    $display("repeated beat in mid-load");
    submit_job(4, 20, job);
    wait_quiet(20000, ST_INDEX_ERROR);
    reg_write_value(ADDR_STATUS, ST_INDEX_ERROR);
    expect_reg(ADDR_STATUS, status_word(32'h0), "INDEX_ERROR cleared");

    // run the remaining jobs after all this
    run_job(5);
    run_job(0);
    wait_quiet(20000, 32'h0);

    check_status_phases();
  endtask

  // Wait for the last beat of a job, or for an east word on offer
  task automatic wait_last_beat(input int job, input longint limit);
    longint start = core_cycle;
    while (job_beats_taken[job] < job_beats[job]) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) abort_run($sformatf("job %0d not loaded within %0d cycles", job, limit));
    end
  endtask

  task automatic wait_word_offered(input longint limit);
    longint start = core_cycle;
    while (dec_valid !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) abort_run($sformatf("no east word offered within %0d cycles", limit));
    end
  endtask

  // STATUS through one job on its own
  task automatic status_single_job(input int index, input string set_name);
    int job;
    logic [31:0] status;
    longint pass_cycles = 3 * (1728 / lanes + 16);
    $display("STATUS through one job, %s LLR set", set_name);
    fft_pause = 1;
    dec_hold = 1;
    submit_job(index, -1, job);
    wait_not_queued();
    expect_reg(ADDR_STATUS, status_word(ST_LOADING), {"STATUS while the load waits for beats, ", set_name, " set"});

    // check PASSES after the last beat
    fft_pause = 0;
    wait_last_beat(job, 5000);
    repeat (100) @(posedge core_clk);
    expect_reg(ADDR_STATUS, status_word(ST_PASSES), {"STATUS in pass 1, ", set_name, " set"});

    // check DRAINING once the first word is offered, which needs a full set
    wait_word_offered(2 * pass_cycles + 1000);
    repeat (50) @(posedge core_clk);
    expect_reg(ADDR_STATUS, status_word(ST_DRAINING), {"STATUS with the decoder stalled, ", set_name, " set"});
    repeat (300) @(posedge core_clk);
    expect_reg(ADDR_STATUS, status_word(ST_DRAINING), {"STATUS 300 cycles later, ", set_name, " set"});

    // stall again after a few words
    dec_hold = 0;
    while (job_words_seen[job] < 5) @(posedge core_clk);
    dec_hold = 1;
    repeat (100) @(posedge core_clk);
    expect_reg(ADDR_STATUS, status_word(ST_DRAINING), {"STATUS with a part-drained set, ", set_name, " set"});
    reg_read(ADDR_STATUS, status);
    $display("%s set: %0d of %0d words taken, STATUS 0x%08h", set_name, job_words_seen[job], job_words[job], status);

    // check DONE after the last word
    dec_hold = 0;
    wait_quiet(20000, 32'h0);
  endtask

  // STATUS at known moments of jobs of case sizes
  task automatic check_status_phases();
    int job;
    int queued_job;
    logic [31:0] status;
    longint pass_cycles = 3 * (1728 / lanes + 16);
    expect_reg(ADDR_STATUS, status_word(32'h0), "STATUS idle");

    // jobs take the LLR sets in turn, so two jobs cover both
    status_single_job(2, "one");
    status_single_job(1, "the other");

    // queue a job behind a load and its passes
    $display("STATUS with a job queued behind a running one");
    fft_pause = 1;
    submit_job(5, -1, job);
    wait_not_queued();
    submit_job(0, -1, queued_job);
    expect_reg(ADDR_STATUS, status_word(ST_QUEUED | ST_LOADING), "STATUS with a job queued behind a load");
    fft_pause = 0;
    wait_last_beat(job, 5000);
    repeat (60) @(posedge core_clk);
    expect_reg(ADDR_STATUS, status_word(ST_QUEUED | ST_PASSES), "STATUS with a job queued behind the passes");
    wait_quiet(20000, 32'h0);

    // fill both sets, hold the next pass 3 and queue one more job
    $display("STATUS with both LLR sets full and the decoder stalled");
    dec_hold = 1;
    run_job(0);
    run_job(3);
    submit_job(4, -1, job);
    submit_job(5, -1, queued_job);
    wait_last_beat(job, 20000);
    repeat (2 * pass_cycles + 500) @(posedge core_clk);
    reg_read(ADDR_STATUS, status);
    $display("both sets full: STATUS 0x%08h", status);
    if ((status & ~ST_PASSES) !== status_word(ST_QUEUED | ST_DRAINING))
      fail($sformatf("STATUS 0x%08h with both sets full and a job queued, expected QUEUED and DRAINING", status));
    repeat (500) @(posedge core_clk);
    reg_read(ADDR_STATUS, status);
    if ((status & ~ST_PASSES) !== status_word(ST_QUEUED | ST_DRAINING))
      fail($sformatf("STATUS 0x%08h 500 cycles later, expected QUEUED and DRAINING", status));
    if (job_beats_taken[queued_job] != 0 || fft_ready !== 1'b0)
      fail($sformatf("the queued job took %0d beats with both sets full", job_beats_taken[queued_job]));

    // release the decoder
    dec_hold = 0;
    wait_quiet(40000, 32'h0);
  endtask

  // Run: core_reset
  task automatic test_core_reset();
    int job;
    longint start;
    int offset;
    load_case("reset");
    if (case_job_count < 3) abort_run("case reset needs three jobs");
    power_on_reset();
    bring_up();

    // reset in mid-load, then leftover beats ahead of a new job
    $display("core reset in mid-load");
    submit_job(1, -1, job);
    while (job_beats_taken[job] < job_beats[job] / 2) @(posedge core_clk);
    @(negedge core_clk);
    pulse_core_reset();
    check_after_core_reset("in mid-load");
    push_stale_beats(1, job_beats[job] / 2 + 4, 12);
    run_job(0);
    wait_quiet(10000, 32'h0);

    // reset in pass 1 and later in the passes
    for (int delay = 30; delay <= 100; delay += 70) begin
      $display("core reset %0d cycles after the last west beat", delay);
      submit_job(2, -1, job);
      while (job_beats_taken[job] < job_beats[job]) @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      if (job_words_seen[job] != 0) $display("note: %0d words had already left", job_words_seen[job]);
      @(negedge core_clk);
      pulse_core_reset();
      check_after_core_reset("in mid-pass");
      run_job(2);
      wait_quiet(10000, 32'h0);
    end

    // reset in mid-drain with a slow decoder
    $display("core reset in mid-drain");
    dec_stall = 1;
    submit_job(1, -1, job);
    while (job_words_seen[job] < 20) @(posedge core_clk);
    @(negedge core_clk);
    pulse_core_reset();
    dec_stall = 0;
    check_after_core_reset("in mid-drain");
    run_job(1);
    wait_quiet(10000, 32'h0);

    // reset with LLR reads in flight to the port, in each LLR set
    for (int set = 0; set < 2; set++)
      for (offset = 0; offset < 8; offset++) begin
        $display("core reset %0d cycles after an east word of LLR set %0d, %s", offset, set,
                 offset < 4 ? "decoder taking every word" : "decoder stalled");

        // jobs take the sets in turn from the first one after a reset
        if (done_since_reset % 2 != set) begin
          run_job(0);
          wait_quiet(10000, 32'h0);
        end

        dec_hold = 1;
        submit_job(1, -1, job);
        wait_word_offered(20000);
        dec_hold = 0;
        while (job_words_seen[job] < 1 + offset) @(posedge core_clk);
        dec_hold = offset >= 4;
        repeat (offset % 4) @(posedge core_clk);
        @(negedge core_clk);
        pulse_core_reset();
        dec_hold = 0;
        check_after_core_reset("with east reads in flight");
      end
    run_job(0);
    wait_quiet(10000, 32'h0);

    // reset on both sides of the edge that takes beat 0
    for (offset = -1; offset <= 4; offset++) begin
      $display("core reset %0d cycles from the edge that takes beat 0", offset);
      fft_pause = 1;
      submit_job(0, -1, job);
      start = core_cycle;
      do begin
        @(posedge core_clk);
        if (core_cycle - start > 5000) abort_run("fft_ready did not rise for the load");
      end while (fft_ready !== 1'b1);

      // offer beat 0 for the third edge from here, and assert reset a quarter cycle before that edge plus offset
      fork
        begin
          repeat (2) @(posedge core_clk);
          fft_pause = 0;
        end
        begin
          #((real'(offset) + 2.75) * core_period_ns);
          pulse_core_reset();
        end
      join
      $display("%0d beats taken before the reset", job_beats_taken[job]);
      check_after_core_reset("around beat 0");
      run_job(0);
      wait_quiet(10000, 32'h0);
    end

    // finish with every job of the case
    $display("all jobs after the resets");
    run_case_jobs(4 * case_cycles_estimate());
  endtask

  // Handshake length of one read, in both clocks
  task automatic measure_handshake(output int reg_cycles, output int core_cycles);
    logic [31:0] ignored;
    reg_read(ADDR_ID, ignored);
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_cycles = int'(ack_fall_reg_edge - request_rise_reg_edge);
    core_cycles = int'(ack_fall_core_cycle - request_rise_core_cycle);
    $display("one read takes %0d reg_clk cycles, %0d core_clk cycles", reg_cycles, core_cycles);
    if (reg_cycles < 2 || core_cycles < 2) abort_run("bench fault: handshake length not measured");
  endtask

  // Run: core_reset_access
  task automatic test_core_reset_access();
    int reg_span;
    int core_span;
    int offset;
    int lead_cycles;
    int kind;
    logic [31:0] value;
    logic [31:0] access_data;
    logic [31:0] written;
    logic [31:0] scramble;
    logic [31:0] status;
    bit completed;
    bit early;
    bit late;
    realtime reset_fall;
    realtime reset_rise;
    string kind_name [3];
    string timing;
    kind_name = '{"write CORESET", "read SCRAMBLE", "doorbell"};

    load_case("reset");
    power_on_reset();
    bring_up();
    measure_handshake(reg_span, core_span);

    // start up to five core cycles before the request, within one reg_clk period
    lead_cycles = $rtoi((REG_PERIOD_NS - 0.1) / core_period_ns);
    if (lead_cycles > 5) lead_cycles = 5;
    for (int step = -3 * lead_cycles; step < 3 * (core_span + 3); step++) begin
      offset = step < 0 ? -((-step + 2) / 3) : step / 3;
      kind = step < 0 ? -step % 3 : step % 3;
      scramble = case_field(0, 2) | 32'h0000_0100;
      written = case_field(0, 0) ^ 32'h0000_0002;
      reg_write_value(ADDR_STATUS, ST_STICKY);
      program_regs(case_field(0, 0), case_field(0, 1), scramble, case_field(0, 3));
      if (kind == 2) load_unknown = 1;

      // the request rises at the second falling reg_clk edge from here, the reset offset core cycles later
      @(negedge reg_clk);
      fork
        begin
          case (kind)
            0: reg_access(1'b1, ADDR_CORESET, written, access_data, completed);
            1: reg_access(1'b0, ADDR_SCRAMBLE, '0, access_data, completed);
            default: reg_access(1'b1, ADDR_DOORBELL, 32'h1, access_data, completed);
          endcase
        end
        begin
          #(REG_PERIOD_NS + real'(offset) * core_period_ns);
          reset_fall = $realtime;
          pulse_core_reset();
          reset_rise = $realtime;
        end
      join
      if (!completed) fail("access cut off without a register reset");
      load_unknown = 0;

      // an access acknowledged before the reset is not repeated, one acknowledged after it was performed after it
      early = host_ack_time < reset_fall;
      late = host_ack_time > reset_rise;
      timing = early ? "acknowledged before the reset" : late ? "acknowledged after the reset" : "acknowledged in reset";
      if (offset < 0 && !late)
        fail($sformatf("offset %0d, %s: requested in core reset but %s", offset, kind_name[kind], timing));
      if (kind == 1 && !(access_data === (scramble & MASK_SCRAMBLE) && !late) && !(access_data === 32'h0 && !early))
        fail($sformatf("offset %0d: read of SCRAMBLE %s returned 0x%08h", offset, timing, access_data));
      reg_read(ADDR_STATUS, status);
      if ((status & ~ST_REFUSED) !== ST_RESET_SEEN || (kind != 2 && (status & ST_REFUSED) != 0) ||
          (kind == 2 && early && (status & ST_REFUSED) != 0) || (kind == 2 && late && (status & ST_REFUSED) == 0))
        fail($sformatf("offset %0d, %s %s: STATUS 0x%08h after the core reset", offset, kind_name[kind], timing, status));
      reg_read(ADDR_CORESET, value);
      if (!(value === 32'h0 && !(kind == 0 && late)) && !(kind == 0 && value === (written & MASK_CORESET) && !early))
        fail($sformatf("offset %0d, %s %s: CORESET 0x%08h after the core reset", offset, kind_name[kind], timing, value));
      expect_reg(ADDR_SCRAMBLE, 32'h0, $sformatf("offset %0d, %s: SCRAMBLE after the core reset", offset,
                                                 kind_name[kind]));
      $display("offset %0d, %s %s: access data 0x%08h, then STATUS 0x%08h, CORESET 0x%08h", offset, kind_name[kind],
               timing, access_data, status, value);
    end

    // run a job afterwards
    reg_write_value(ADDR_STATUS, ST_STICKY);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS cleared after the loop");
    run_job(1);
    wait_quiet(10000, 32'h0);
  endtask

  // Run: reg_reset
  task automatic test_reg_reset();
    int reg_span;
    int core_span;
    int offset;
    int kind;
    int job;
    logic [31:0] value;
    logic [31:0] first_read;
    logic [31:0] written;
    logic [31:0] status;
    bit completed;
    bit first_completed;
    string kind_name [3];
    kind_name = '{"write CORESET", "read SCRAMBLE", "doorbell"};

    load_case("reset");
    power_on_reset();
    bring_up();

    // reset the register side while a job runs
    $display("register reset in mid-traffic");
    submit_job(1, -1, job);
    while (job_beats_taken[job] < job_beats[job] / 3) @(posedge core_clk);
    fork
      reg_access(1'b0, ADDR_STATUS, '0, value, completed);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(negedge reg_clk);
        pulse_reg_reset();
        reg_access_now(1'b0, ADDR_CORESET, '0, first_read, first_completed);
      end
    join
    if (!first_completed) fail("access in the first cycle after the register reset did not complete");
    if (first_read !== case_field(1, 0))
      fail($sformatf("CORESET reads 0x%08h after the register reset, expected 0x%08h", first_read, case_field(1, 0)));
    wait_quiet(10000, 32'h0);

    // reset the register side in each cycle of an access
    measure_handshake(reg_span, core_span);
    for (int step = 0; step < 3 * (reg_span + 2); step++) begin
      offset = step / 3;
      kind = step % 3;
      written = case_field(0, 0) ^ 32'h0000_0002;
      program_regs(case_field(0, 0), case_field(0, 1), case_field(0, 2), case_field(0, 3));
      if (kind == 2) load_unknown = 1;
      fork
        begin
          case (kind)
            0: reg_access(1'b1, ADDR_CORESET, written, value, completed);
            1: reg_access(1'b0, ADDR_SCRAMBLE, '0, value, completed);
            default: reg_access(1'b1, ADDR_DOORBELL, 32'h1, value, completed);
          endcase
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(negedge reg_clk);
          pulse_reg_reset();
          reg_access_now(1'b0, ADDR_CORESET, '0, first_read, first_completed);
        end
      join
      if (!first_completed) fail("access in the first cycle after the register reset did not complete");
      if (first_read !== case_field(0, 0) && !(kind == 0 && first_read === (written & MASK_CORESET)))
        fail($sformatf("offset %0d, %s: CORESET reads 0x%08h after the register reset", offset, kind_name[kind],
                       first_read));

      // check the doorbell ran at most once
      reg_read(ADDR_STATUS, status);
      if ((status & (ST_STICKY | 32'hFF00_F8F0)) != 0)
        fail($sformatf("offset %0d, %s: STATUS 0x%08h after the register reset", offset, kind_name[kind], status));
      if (kind == 2 && (status & (ST_QUEUED | ST_LOADING)) != 0) begin
        job = push_case_job(0, case_tag(0), 1'b1, -1);
        load_unknown = 0;
        $display("offset %0d, doorbell: taken, job %0d runs", offset, job);
        wait_quiet(10000, 32'h0);
      end else begin
        load_unknown = 0;
        if ((status & ST_ACTIVITY) != 0)
          fail($sformatf("offset %0d, %s: STATUS 0x%08h shows activity", offset, kind_name[kind], status));
        $display("offset %0d, %s: CORESET 0x%08h, STATUS 0x%08h", offset, kind_name[kind], first_read, status);
      end

      // check the port works afterwards
      value = random32() & MASK_SCRAMBLE;
      reg_write_value(ADDR_SCRAMBLE, value);
      expect_reg(ADDR_SCRAMBLE, value, "SCRAMBLE after the register reset");
    end

    check_cut_writes();
    check_writes_into_reset();

    // run every job afterwards
    run_case_jobs(4 * case_cycles_estimate());
  endtask

  // Setting writes cut by a register reset in each core_clk cycle between reg_req and reg_ack. Such a write may or
  // may not take effect, so the register must hold either its old or its written value.
  task automatic check_cut_writes();
    logic [7:0] setting_address [4];
    logic [31:0] setting_mask [4];
    string setting_name [4];
    logic [31:0] kept [4];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] next_value;
    logic [31:0] cut_data;
    logic [31:0] value;
    bit cut_completed;
    bit completed;
    bit cut;
    bit acknowledged;
    bit ack_reached;
    int target;
    int ack_count;
    int latency;
    int max_steps;
    int cut_total;
    int performed;
    int skipped;
    int acknowledged_total;
    real offset_ns;
    real last_offset_ns;
    string outcome;
    setting_address = '{ADDR_CORESET, ADDR_SHIFT_CRB, ADDR_SCRAMBLE, ADDR_DEMAP};
    setting_mask = '{MASK_CORESET, MASK_SHIFT_CRB, MASK_SCRAMBLE, MASK_DEMAP};
    setting_name = '{"CORESET", "SHIFT_CRB", "SCRAMBLE", "DEMAP"};
    cut_total = 0;
    performed = 0;
    skipped = 0;
    acknowledged_total = 0;
    ack_reached = 0;
    last_offset_ns = 0.0;

    $display("setting writes cut by a register reset");
    wait_quiet(10000, 32'h0);
    max_steps = $rtoi(20.0 * REG_PERIOD_NS / core_period_ns) + 1;
    for (int step = 0; step < max_steps; step++) begin
      target = step % 4;

      // program old values, and write their complement so that every bit tells which value landed
      for (int index = 0; index < 4; index++) kept[index] = random32() & setting_mask[index];
      old_value = kept[target];
      new_value = ~old_value & setting_mask[target];
      next_value = (old_value & 32'h5555_5555) | (new_value & 32'hAAAA_AAAA);
      program_regs(kept[0], kept[1], kept[2], kept[3]);

      // assert reg_rst_n step and a quarter core cycles after reg_req rises, which never meets a reg_clk edge
      offset_ns = (real'(step) + 0.25) * core_period_ns;
      ack_count = reg_ack_rises;
      cut = 0;
      fork
        reg_access(1'b1, setting_address[target], new_value, cut_data, cut_completed);
        begin
          wait (reg_req === 1'b1);
          #(offset_ns);
          if (reg_ack_rises == ack_count) begin
            cut = 1;
            pulse_reg_reset();
            reg_access_now(1'b0, setting_address[target], '0, value, completed);
          end
        end
      join

      // stop once reg_ack comes ahead of the reset
      if (!cut) begin
        ack_reached = 1;
        if (!cut_completed)
          fail($sformatf("%s write with no register reset was not acknowledged", setting_name[target]));
        $display("%0.2f ns after reg_req: reg_ack already high, end of the cut writes", offset_ns);
        break;
      end
      cut_total = cut_total + 1;
      last_offset_ns = offset_ns;

      // check the register holds the old or the written value
      acknowledged = reg_ack_rises != ack_count + int'(completed);
      if (acknowledged) acknowledged_total = acknowledged_total + 1;
      if (!completed)
        fail($sformatf("read of %s in the first cycle after the register reset did not complete",
                       setting_name[target]));
      if (value === new_value) begin
        performed = performed + 1;
        outcome = "performed";
      end else if (value === old_value && !acknowledged) begin
        skipped = skipped + 1;
        outcome = "skipped";
      end else begin
        outcome = "neither";
        fail($sformatf("%s write cut %0.2f ns after reg_req, %0d acknowledged: reads 0x%08h, old 0x%08h, new 0x%08h",
                       setting_name[target], offset_ns, int'(acknowledged), value, old_value, new_value));
      end
      if (acknowledged) outcome = {outcome, ", acknowledged"};

      // check nothing else changed
      for (int index = 0; index < 4; index++)
        if (index != target)
          expect_reg(setting_address[index], kept[index],
                     $sformatf("%s beside a cut %s write", setting_name[index], setting_name[target]));
      expect_reg(ADDR_STATUS, status_word(32'h0), $sformatf("STATUS after a cut %s write", setting_name[target]));

      // check the next write completes in time and reads back
      reg_access(1'b1, setting_address[target], next_value, value, completed);
      latency = int'(ack_rise_reg_edge - request_rise_reg_edge);
      if (!completed)
        fail($sformatf("%s write after a cut write was not acknowledged", setting_name[target]));
      else if (latency > 20)
        fail($sformatf("%s write after a cut write acknowledged after %0d reg_clk cycles, limit 20",
                       setting_name[target], latency));
      expect_reg(setting_address[target], next_value, $sformatf("%s write after a cut write", setting_name[target]));
      $display("%0.2f ns after reg_req, %s write of 0x%08h over 0x%08h: %s, next write in %0d reg_clk cycles",
               offset_ns, setting_name[target], new_value, old_value, outcome, latency);
    end

    // report the outcomes
    $display("cut writes: %0d from %0.2f to %0.2f ns after reg_req, %0d performed, %0d skipped, %0d acknowledged",
             cut_total, 0.25 * core_period_ns, last_offset_ns, performed, skipped, acknowledged_total);
    if (!ack_reached) fail($sformatf("reg_ack never came ahead of a reset within %0d steps", max_steps));
    if (cut_total == 0) fail("no write was cut by a register reset");
  endtask

  // Setting writes whose request rises while a register reset is already low, one to eight half reg_clk cycles
  // after it, and falls at the first reg_clk edge that sees the reset, as a host in the same reset does. reg_ack
  // must not rise, and each write may be performed or skipped. The specification allows a skipped write, which
  // the cut writes above never reach on this RTL, so at least one of these writes must be skipped.
  task automatic check_writes_into_reset();
    logic [7:0] setting_address [4];
    logic [31:0] setting_mask [4];
    string setting_name [4];
    logic [31:0] kept [4];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit completed;
    bit write_completed;
    int target;
    int ack_count;
    int performed;
    int skipped;
    real lead_ns;
    string outcome;
    setting_address = '{ADDR_CORESET, ADDR_SHIFT_CRB, ADDR_SCRAMBLE, ADDR_DEMAP};
    setting_mask = '{MASK_CORESET, MASK_SHIFT_CRB, MASK_SCRAMBLE, MASK_DEMAP};
    setting_name = '{"CORESET", "SHIFT_CRB", "SCRAMBLE", "DEMAP"};
    performed = 0;
    skipped = 0;

    $display("setting writes raised into a register reset");
    wait_quiet(10000, 32'h0);
    for (int lead = 1; lead <= 8; lead++) begin
      target = lead % 4;
      for (int index = 0; index < 4; index++) kept[index] = random32() & setting_mask[index];
      old_value = kept[target];
      new_value = ~old_value & setting_mask[target];
      program_regs(kept[0], kept[1], kept[2], kept[3]);

      // assert the reset a tenth of a nanosecond after a falling reg_clk edge, raise the request lead half
      // cycles later, and hold the reset for its minimum length
      host_idle();
      @(negedge reg_clk);
      #0.1;
      lead_ns = real'(lead) * REG_PERIOD_NS / 2.0;
      ack_count = reg_ack_rises;
      fork
        pulse_reg_reset();
        begin
          #(lead_ns);
          reg_access_now(1'b1, setting_address[target], new_value, value, write_completed);
        end
      join
      if (write_completed)
        fail($sformatf("%s write raised %0.1f ns into a register reset completed", setting_name[target], lead_ns));

      // read the register in the first reg_clk cycle after the reset
      reg_access_now(1'b0, setting_address[target], '0, value, completed);
      if (!completed)
        fail($sformatf("read of %s in the first cycle after the register reset did not complete",
                       setting_name[target]));
      if (reg_ack_rises != ack_count + int'(completed))
        fail($sformatf("reg_ack rose for a %s write raised %0.1f ns into a register reset", setting_name[target],
                       lead_ns));
      if (value === new_value) begin
        performed = performed + 1;
        outcome = "performed";
      end else if (value === old_value) begin
        skipped = skipped + 1;
        outcome = "skipped";
      end else begin
        outcome = "neither";
        fail($sformatf("%s write raised %0.1f ns into a register reset: reads 0x%08h, old 0x%08h, new 0x%08h",
                       setting_name[target], lead_ns, value, old_value, new_value));
      end

      // check nothing else changed and the port works afterwards
      for (int index = 0; index < 4; index++)
        if (index != target)
          expect_reg(setting_address[index], kept[index],
                     $sformatf("%s beside a %s write raised into a reset", setting_name[index],
                               setting_name[target]));
      expect_reg(ADDR_STATUS, status_word(32'h0),
                 $sformatf("STATUS after a %s write raised into a reset", setting_name[target]));
      reg_write_value(setting_address[target], old_value ^ (32'h5555_5555 & setting_mask[target]));
      expect_reg(setting_address[target], old_value ^ (32'h5555_5555 & setting_mask[target]),
                 $sformatf("%s write after one raised into a reset", setting_name[target]));
      $display("%0.1f ns into the register reset, %s write of 0x%08h over 0x%08h: %s", lead_ns,
               setting_name[target], new_value, old_value, outcome);
    end
    $display("writes raised into a register reset: 8, %0d performed, %0d skipped", performed, skipped);
    if (skipped == 0) fail("no write raised into a register reset was skipped");
  endtask

  // Run: both_resets
  task automatic test_both_resets();
    int random_cycles;
    int job;
    logic [31:0] value;
    bit completed;

    // start from random inputs before any reset
    random_cycles = 50 + int'(random32() % 400);
    $display("random inputs for %0d core cycles before any reset", random_cycles);
    random_phase = 1;
    repeat (random_cycles) @(posedge core_clk);
    @(negedge core_clk);
    random_phase = 0;
    fork
      pulse_core_reset();
      pulse_reg_reset();
      begin
        @(negedge reg_clk);
        reg_req <= 1'b0;
      end
    join
    core_armed = 1;
    reg_armed = 1;
    bring_up();
    expect_reg(ADDR_CORESET, 32'h0, "CORESET after both resets");
    expect_reg(ADDR_DEMAP, 32'h0, "DEMAP after both resets");

    // run a full CORESET
    load_case("basic");
    run_case_jobs(4 * case_cycles_estimate());

    // reset both sides in mid-traffic
    $display("both resets in mid-traffic");
    load_case("reset");
    submit_job(1, -1, job);
    run_job(2);
    while (job_words_seen[job] < 5) @(posedge core_clk);
    fork
      reg_access(1'b0, ADDR_STATUS, '0, value, completed);
      begin
        wait (reg_req === 1'b1);
        @(negedge core_clk);
        fork
          pulse_core_reset();
          pulse_reg_reset();
        join
      end
    join
    bring_up();
    for (int index = 0; index < 4; index++) expect_reg(ADDR_CORESET + 8'(4 * index), 32'h0, "setting after both resets");
    run_case_jobs(4 * case_cycles_estimate());
  endtask

  // Whether the job that a STATUS read watches was still in the block when reg_ack rose
  int status_job = -1;
  bit status_job_open = 0;

  always @(posedge reg_ack)
    if (status_job >= 0) status_job_open = !job_closed[status_job];

  // Run: status_edges
  task automatic test_status_edges();
    logic [31:0] coreset;
    logic [31:0] status;
    int reg_total;
    int job;
    int reads;
    int holes;
    int missed;
    int core_edges;
    int reg_edges;
    int skip;
    longint span;
    longint position;
    real offset;
    realtime reg_edge;
    realtime delta;
    bit read_at [];
    coreset = 32'h0001_0001;
    reg_total = reg_count_of(coreset);
    reads = 0;
    holes = 0;
    missed = 0;
    power_on_reset();
    bring_up();
    program_regs(coreset, 32'h0, 32'h0, 32'h0108_0540);

    // time one job from its last beat to its last word
    ring_doorbell(0, reg_total, 4'd1, 1'b0, -1, job);
    wait_last_beat(job, 5000);
    while (!job_closed[job]) @(posedge core_clk);
    span = core_cycle - job_last_beat[job];
    wait_quiet(20000, 32'h0);
    $display("STATUS sweep: %0d cycles from the last beat to the last word", span);

    // Read STATUS once a job, at each core edge from 7 cycles before the last beat to the one before the last
    // word. Until the last word has left, QUEUED, LOADING, PASSES or DRAINING must be set at that edge. The core
    // performs a read three edges after the core cycle in which reg_req is sampled at a reg_clk edge, so the bench
    // picks that reg_clk edge and starts the load's beats at the core edge that puts the last beat the wanted
    // number of cycles before it. The picked reg_clk edge keeps at least 15% of a core period from every core
    // edge, since at a shared edge the order of events decides which core cycle samples the request. An edge that
    // a read misses is tried again from a later reg_clk edge, which meets the core edges at another phase.
    read_at = new[span + 7];
    for (int round = 0; round < 3; round++) begin
      for (longint target = -10; target <= span - 4; target++) begin
        if (read_at[target + 10]) continue;
        fft_pause = 1;
        ring_doorbell(0, reg_total, 4'd1, 1'b0, -1, job);
        while (fft_ready !== 1'b1) @(posedge core_clk);
        @(posedge reg_clk);
        reg_edge = $realtime;
        @(posedge core_clk);
        delta = $realtime - reg_edge;

        // reg_req is sampled reg_edges reg_clk periods after reg_edge, and the first beat follows core edge
        // core_edges, counted from 1 at this one
        reg_edges = 1;
        skip = round;
        forever begin
          offset = (real'(reg_edges) * REG_PERIOD_NS - delta) / core_period_ns;
          offset = offset - real'($floor(offset));
          if (int'((real'(reg_edges) * REG_PERIOD_NS - delta) / core_period_ns - 0.5) + 1 - 36 - target >= 1
              && offset >= 0.15 && offset <= 0.85) begin
            if (skip == 0) break;
            skip = skip - 1;
          end
          reg_edges = reg_edges + 1;
        end
        core_edges = int'((real'(reg_edges) * REG_PERIOD_NS - delta) / core_period_ns - 0.5) + 1 - 36 - int'(target);
        fork
          begin
            repeat (core_edges - 1) @(posedge core_clk);
            fft_pause = 0;
          end
          begin
            repeat (reg_edges - 1) @(posedge reg_clk);
            status_job = job;
            status_job_open = 0;
            reg_read(ADDR_STATUS, status);
            status_job = -1;
          end
        join
        reads = reads + 1;
        wait_last_beat(job, 5000);
        position = request_rise_core_cycle - job_last_beat[job];
        if (position >= -10 && position <= span - 4) read_at[position + 10] = 1;
        if ((status & ST_ACTIVITY) == 0 && status_job_open) begin
          holes = holes + 1;
          fail($sformatf("STATUS reads 0x%08h with job %0d still in the block, read %0d cycles after its last beat",
                         status, job, position + 3));
        end
        wait_quiet(20000, 32'h0);
      end
    end

    // check every edge was read
    for (longint reach = -10; reach <= span - 4; reach++)
      if (!read_at[reach + 10]) missed = missed + 1;
    if (missed > 0) fail($sformatf("bench fault: %0d core edges of the job were never read", missed));
    $display("STATUS sweep: %0d reads, %0d without an activity bit while the job was in the block", reads, holes);
  endtask

  // Main sequence
  initial begin : main
    real watchdog_ns;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h2545_F491;

    // derive the clock and the core reset length
    core_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_period_ns = 2.0 * core_half_ns;
    core_reset_ns = 32.0 * core_period_ns;
    if (core_reset_ns < 20.0) core_reset_ns = real'($rtoi(20.0 / core_period_ns + 0.999)) * core_period_ns;
    $display("test %s, core_clk %0.3f ns, reg_clk %0.1f ns, core reset %0.3f ns, register reset %0.1f ns", test_name,
             core_period_ns, REG_PERIOD_NS, core_reset_ns, REG_RESET_NS);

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
    watchdog_ns = 200000.0 * core_period_ns;
    fork
      begin
        #(watchdog_ns);
        abort_run($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    if (test_name == "basic" || test_name == "sizes" || test_name == "gaps" || test_name == "edges")
      test_stream(test_name, 1'b0);
    else if (test_name == "stalls")
      test_stream("sizes", 1'b1);
    else if (test_name == "workload")
      test_workload();
    else if (test_name == "regs")
      test_regs();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "reg_reset")
      test_reg_reset();
    else if (test_name == "core_reset_access")
      test_core_reset_access();
    else if (test_name == "both_resets")
      test_both_resets();
    else if (test_name == "status_edges")
      test_status_edges();
    else
      abort_run({"unknown test ", test_name});

    // finish away from every clock edge, so that no check of this time step is cut off
    repeat (50) @(posedge core_clk);
    #(core_half_ns / 2.0);
    $display("%s finished at cycle %0d with %0d errors", test_name, core_cycle, error_count);
    finish_run();
  end

endmodule
