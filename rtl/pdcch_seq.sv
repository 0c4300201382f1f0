// Pass sequencer

module pdcch_seq #(
    parameter int LANES = 4,
    parameter int SELECT_COPIES = 4
) (
    input  logic                 clk,
    input  logic                 rst,

    // Settings of the queued job
    input  logic                 job_queued,
    input  logic [15:0]          set_groups,
    input  logic [1:0]           set_duration,
    input  logic                 set_interleaved,
    input  logic [1:0]           set_l_code,
    input  logic [7:0]           set_noise,
    input  logic [6:0]           set_threshold,
    input  logic [3:0]           set_shift,
    input  logic [3:0]           set_tag,

    // Preparation and load
    output logic                 prep_start,
    input  logic                 writer_prep_done,
    input  logic                 pilot_prep_done,
    output logic                 load_start,
    input  logic                 load_done,

    // Pass hand-over
    input  logic                 reest_done,
    input  logic                 llr_free,
    output logic                 llr_start,
    output logic [3:0]           llr_tag,
    output logic [8:0]           llr_words,
    output logic                 passes_active,

    // Grid and estimate reads
    output logic [7:0]           grid_rd_en,
    output logic [63:0]          grid_rd_addr,
    output logic [3:0]           est_rd_en,
    output logic [7:0]           est_rd_addr_even,
    output logic [7:0]           est_rd_addr_odd,
    input  logic [255:0]         est_rdata,

    // Lane feed, aligned with the grid read data
    output logic                 lanes_on,
    output logic                 lane_valid,
    output logic [3*SELECT_COPIES*LANES-1:0] lane_phase,
    output logic [LANES-1:0]     lane_sel_hi,
    output logic [3*LANES-1:0]   lane_weight,
    output logic [LANES-1:0]     lane_pilot,
    output logic [63:0]          est_held,
    output logic [63:0]          est_first,
    output logic [63:0]          est_second,

    // Parameters of the running pass
    output logic [3:0]           pass_shift,
    output logic [7:0]           pass_noise,
    output logic [27:0]          pass_limit,
    output logic                 pass_all,
    output logic                 pass_none,

    // Last group of a REG at the grid banks, for the loop assertion
    output logic                 reest_read_end,

    // Group marks, aligned with the grid read data
    output logic                 reest_valid,
    output logic                 reest_first,
    output logic                 reest_last,
    output logic                 reest_final,
    output logic                 reest_set_b,
    output logic                 llr_valid,
    output logic                 llr_final
);

    localparam int GROUPS_PER_REG = 12 / LANES;

    // Weight codes hold w + 1 of the interpolation table
    localparam logic [2:0] WEIGHT_EDGE_LOW = 3'd0;
    localparam logic [2:0] WEIGHT_PILOT = 3'd1;
    localparam logic [2:0] WEIGHT_ONE = 3'd2;
    localparam logic [2:0] WEIGHT_TWO = 3'd3;
    localparam logic [2:0] WEIGHT_THREE = 3'd4;
    localparam logic [2:0] WEIGHT_FIVE = 3'd6;
    localparam logic [2:0] WEIGHT_SIX = 3'd7;

    typedef struct packed {
        logic [2:0]           phase;
        logic                 parity;
        logic                 take;
        logic                 advance;
        logic                 set_b;
        logic [LANES-1:0]     sel_hi;
        logic [3*LANES-1:0]   weight;
        logic [LANES-1:0]     pilot;
        logic                 reest;
        logic                 reg_first;
        logic                 reg_last;
        logic                 final_group;
        logic                 write_b;
        logic                 llr;
    } feed_t;

    // Job state
    logic        prep_taken;
    logic        prep_go;
    logic        prepared;
    logic        load_go;
    logic        load_busy;
    logic        grid_busy;
    logic        job_loaded;
    logic        est_ready;

    // Confidence limit divider
    logic [3:0]  limit_bits;
    logic [3:0]  limit_ones;
    logic        limit_done;
    logic [27:0] limit;
    logic [7:0]  limit_rest;
    logic [8:0]  limit_partial;
    logic        limit_bit;

    // Job registers
    logic [4:0]  group_count;
    logic [4:0]  group_symbols;
    logic [7:0]  reg_count;
    logic [7:0]  prep_regs;
    logic [2:0]  segment_regs;
    logic [7:0]  job_last_reg;
    logic [2:0]  job_segment_last;
    logic [8:0]  job_words;
    logic [3:0]  job_tag;
    logic [7:0]  job_noise;
    logic [3:0]  job_shift;
    logic [27:0] job_limit;
    logic        job_all;
    logic        job_none;

    // Pass state
    logic [1:0]  pass_num;
    logic [1:0]  pass_now;
    logic        reading;
    logic        start;
    logic        issue;
    logic        first_pass;

    // Group position
    logic [9:0]  group;
    logic [7:0]  reg_index;
    logic [2:0]  reg_step;
    logic [2:0]  segment_reg;
    logic        reg_end;
    logic        segment_end;
    logic        last_group;
    logic [10:0] position;
    logic [2:0]  phase;
    logic [7:0]  grid_word;
    logic [8:0]  pilot_index;
    logic [8:0]  pilot_next;
    logic        second_needed;
    logic [2:0]  bank_offset [8];
    logic [1:0]  first_bank;
    logic [1:0]  second_bank;
    logic [LANES-1:0]   code_sel_hi;
    logic [3*LANES-1:0] code_weight;
    logic [LANES-1:0]   code_pilot;

    logic [2:0]  feed_valid;
    feed_t       feed_next;
    feed_t [2:0] feed;

    function automatic logic [4:0] count_groups(input logic [15:0] mask);
        logic [4:0] count;
        count = '0;
        for (int g = 0; g < 16; g++) begin
            count = count + 5'(mask[g]);
        end
        return count;
    endfunction

    // Prepare the queued job once the previous load is over
    assign prep_go = job_queued && !prep_taken && !load_busy;
    assign prepared = prep_taken && !prep_start && writer_prep_done && pilot_prep_done && limit_done;
    assign load_go = prepared && !grid_busy && !load_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            prep_start <= 1'b0;
            prep_taken <= 1'b0;
            load_start <= 1'b0;
        end else begin
            prep_start <= prep_go;
            load_start <= load_go;
            if (prep_go) begin
                prep_taken <= 1'b1;
            end else if (load_start) begin
                prep_taken <= 1'b0;
            end
        end
    end

    // Confidence limit T_t * 2^SHIFT - 1 = floor((64 THRESHOLD - 33) / NOISE) * 2^SHIFT + 2^SHIFT - 1,
    // by restoring division, one quotient bit a cycle, then one shift a cycle
    assign limit_done = (limit_bits == '0) && (limit_ones == '0);
    assign limit_partial = {limit_rest, limit[12]};
    assign limit_bit = (limit_partial >= {1'b0, set_noise});

    always_ff @(posedge clk) begin
        if (rst) begin
            limit_bits <= '0;
            limit_ones <= '0;
        end else if (prep_start) begin
            limit_bits <= 4'd13;
            limit_ones <= set_shift;
        end else if (limit_bits != '0) begin
            limit_bits <= limit_bits - 4'd1;
        end else if (limit_ones != '0) begin
            limit_ones <= limit_ones - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (prep_start) begin
            limit <= {15'b0, 13'({set_threshold, 6'b0}) - 13'd33};
            limit_rest <= '0;
        end else if (limit_bits != '0) begin
            limit <= {15'b0, limit[11:0], limit_bit};
            limit_rest <= limit_bit ? 8'(limit_partial - {1'b0, set_noise}) : limit_partial[7:0];
        end else if (limit_ones != '0) begin
            limit <= {limit[26:0], 1'b1};
        end
    end

    // Job shape: N_REG = 6 G N_sym, B = L / N_sym resource blocks a segment
    assign group_count = count_groups(set_groups);

    always_comb begin
        case (set_duration)
            2'd2: group_symbols = {group_count[3:0], 1'b0};
            2'd3: group_symbols = {group_count[3:0], 1'b0} + group_count;
            default: group_symbols = group_count;
        endcase
    end

    assign reg_count = 8'({group_symbols, 2'b0}) + 8'({group_symbols, 1'b0});

    always_comb begin
        if (set_interleaved && set_l_code == 2'd0) begin
            segment_regs = (set_duration == 2'd1) ? 3'd1 : 3'd0;
        end else if (set_interleaved && set_l_code == 2'd1) begin
            segment_regs = 3'd0;
        end else begin
            case (set_duration)
                2'd1: segment_regs = 3'd5;
                2'd2: segment_regs = 3'd2;
                default: segment_regs = 3'd1;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (prep_start) begin
            prep_regs <= reg_count;
        end
    end

    // Copy the job at the start of its load
    always_ff @(posedge clk) begin
        if (load_start) begin
            job_last_reg <= prep_regs - 8'd1;
            job_segment_last <= segment_regs;
            job_words <= 9'(({3'b0, prep_regs} + {prep_regs, 3'b0} + 11'd3) >> 2);
            job_tag <= set_tag;
            job_noise <= set_noise;
            job_shift <= set_shift;
            job_limit <= limit;
            job_all <= (set_threshold == '0);
            job_none <= (set_threshold != '0) && (set_noise == '0);
        end
    end

    // Load and grid occupancy
    always_ff @(posedge clk) begin
        if (rst) begin
            load_busy <= 1'b0;
            grid_busy <= 1'b0;
            job_loaded <= 1'b0;
        end else begin
            if (load_start) begin
                load_busy <= 1'b1;
            end else if (load_done) begin
                load_busy <= 1'b0;
            end
            if (load_start) begin
                grid_busy <= 1'b1;
            end else if (issue && last_group && pass_now == 2'd3) begin
                grid_busy <= 1'b0;
            end
            if (load_done) begin
                job_loaded <= 1'b1;
            end else if (start) begin
                job_loaded <= 1'b0;
            end
        end
    end

    // Pass starts: pass 1 after the load, the next after the last estimate
    // write, pass 3 also once an LLR set is free
    always_comb begin
        start = 1'b0;
        if (job_loaded) begin
            start = 1'b1;
        end else if (!reading && est_ready) begin
            start = (pass_num == 2'd1) || (pass_num == 2'd2 && llr_free);
        end
    end

    // Issue the first group in the start cycle to save a cycle of fill
    assign issue = reading || start;
    assign pass_now = start ? pass_num + 2'd1 : pass_num;
    assign first_pass = (pass_now == 2'd1);
    assign passes_active = (pass_num != 2'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_num <= '0;
            reading <= 1'b0;
            est_ready <= 1'b0;
            llr_start <= 1'b0;
        end else begin
            if (issue && last_group) begin
                reading <= 1'b0;
                pass_num <= (pass_now == 2'd3) ? 2'd0 : pass_now;
            end else if (start) begin
                reading <= 1'b1;
                pass_num <= pass_now;
            end
            if (reest_done) begin
                est_ready <= 1'b1;
            end else if (start) begin
                est_ready <= 1'b0;
            end
            llr_start <= start && (pass_num == 2'd2);
        end
    end

    // Parameters travel with each pass
    always_ff @(posedge clk) begin
        if (start) begin
            pass_shift <= job_shift;
            pass_noise <= job_noise;
            pass_limit <= job_limit;
            pass_all <= job_all;
            pass_none <= job_none;
        end
    end

    assign llr_tag = job_tag;
    assign llr_words = job_words;

    // Group position in the pass
    assign reg_end = (reg_step == 3'(GROUPS_PER_REG - 1));
    assign segment_end = (segment_reg == job_segment_last);
    assign last_group = reg_end && (reg_index == job_last_reg);

    always_ff @(posedge clk) begin
        if (rst || (issue && last_group)) begin
            group <= '0;
            reg_index <= '0;
            reg_step <= '0;
            segment_reg <= '0;
        end else if (issue) begin
            group <= group + 10'd1;
            if (reg_end) begin
                reg_step <= '0;
                reg_index <= reg_index + 8'd1;
                segment_reg <= segment_end ? 3'd0 : segment_reg + 3'd1;
            end else begin
                reg_step <= reg_step + 3'd1;
            end
        end
    end

    assign position = 11'(group * LANES);
    assign phase = position[2:0];
    assign grid_word = position[10:3];
    assign pilot_index = position[10:2];
    assign pilot_next = pilot_index + 9'd1;

    // Grid reads: element p in bank p mod 8, word p div 8
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_offset[b] = 3'(b) - phase;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            grid_rd_en <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                grid_rd_en[b] <= issue && (4'(bank_offset[b]) < 4'(LANES));
            end
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank_addr
        if (8 % LANES == 0) begin : g_aligned
            always_ff @(posedge clk) begin
                grid_rd_addr[8 * b +: 8] <= grid_word;
            end
        end else begin : g_wrapped
            // A group that wraps past bank 7 reads the lower banks one word on
            always_ff @(posedge clk) begin
                grid_rd_addr[8 * b +: 8] <= grid_word + 8'(3'(unsigned'(b)) < phase);
            end
        end
    end

    // Estimate reads: pass 1 reads pilots q and q + 1 of the group's first
    // quad, passes 2 and 3 read the REG's value at its first group
    assign second_needed = !(segment_end && reg_end);

    always_ff @(posedge clk) begin
        if (rst) begin
            est_rd_en <= '0;
        end else if (issue && first_pass) begin
            est_rd_en <= pilot_index[0] ? {2'b00, 1'b1, second_needed} : {2'b00, second_needed, 1'b1};
        end else if (issue && reg_step == '0) begin
            est_rd_en <= (4'b0001 << {pass_now == 2'd2, reg_index[0]});
        end else begin
            est_rd_en <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (first_pass) begin
            est_rd_addr_even <= 8'(pilot_next >> 1);
            est_rd_addr_odd <= pilot_index[8:1];
        end else begin
            est_rd_addr_even <= {1'b0, reg_index[7:1]};
            est_rd_addr_odd <= {1'b0, reg_index[7:1]};
        end
    end

    // Group marks and lane codes
    always_comb begin
        feed_next.phase = phase;
        feed_next.parity = first_pass ? pilot_index[0] : reg_index[0];
        feed_next.take = first_pass || (reg_step == '0);
        feed_next.advance = first_pass && (int'(position[1:0]) < LANES);
        feed_next.set_b = (pass_now == 2'd2);
        feed_next.reest = (pass_now != 2'd3);
        feed_next.reg_first = (reg_step == '0);
        feed_next.reg_last = reg_end;
        feed_next.final_group = last_group;
        feed_next.write_b = first_pass;
        feed_next.llr = (pass_now == 2'd3);
        feed_next.sel_hi = code_sel_hi;
        feed_next.weight = code_weight;
        feed_next.pilot = code_pilot;
    end

    // Lane codes: pilot pair (held, first) when the lower pilot is q - 1
    // of the group's first quad, else (first, second)
    for (genvar i = 0; i < LANES; i++) begin : g_code
        logic [2:0] offset;
        logic [3:0] reg_offset;
        logic       edge_low;
        logic       edge_high;
        logic       sel_hi;
        logic [2:0] weight;

        assign offset = 3'(position[1:0]) + 3'(i);
        assign reg_offset = 4'(int'(reg_step) * LANES + i);
        assign edge_low = (i == 0) && (segment_reg == '0) && (reg_step == '0);
        assign edge_high = segment_end && (reg_offset >= 4'd9);

        always_comb begin
            case (offset[1:0])
                2'd0: begin
                    sel_hi = edge_low || offset[2];
                    weight = edge_low ? WEIGHT_EDGE_LOW : WEIGHT_THREE;
                end
                2'd1: begin
                    sel_hi = 1'b1;
                    weight = WEIGHT_PILOT;
                end
                2'd2: begin
                    sel_hi = !edge_high || offset[2];
                    weight = edge_high ? WEIGHT_FIVE : WEIGHT_ONE;
                end
                default: begin
                    sel_hi = !edge_high || offset[2];
                    weight = edge_high ? WEIGHT_SIX : WEIGHT_TWO;
                end
            endcase
        end

        assign code_pilot[i] = (offset[1:0] == 2'd1);
        assign code_sel_hi[i] = sel_hi || !first_pass;
        assign code_weight[3 * i +: 3] = first_pass ? weight : WEIGHT_PILOT;
    end

    // Hold the marks for the read latency of the banks
    always_ff @(posedge clk) begin
        if (rst) begin
            feed_valid[0] <= 1'b0;
            feed_valid[1] <= 1'b0;
            feed_valid[2] <= 1'b0;
        end else begin
            feed_valid[0] <= issue;
            feed_valid[1] <= feed_valid[0];
            feed_valid[2] <= feed_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        feed[0] <= feed_next;
        feed[1] <= feed[0];
        feed[2] <= feed[1];
    end

    assign lanes_on = reading || feed_valid[0] || feed_valid[1] || feed_valid[2];

    assign first_bank = {feed[2].set_b, feed[2].parity};
    assign second_bank = {feed[2].set_b, !feed[2].parity};

    // Estimate window: pilots q - 1, q and q + 1 in pass 1, the REG's value in passes 2 and 3
    always_ff @(posedge clk) begin
        if (feed_valid[2]) begin
            if (feed[2].advance) begin
                est_held <= est_first;
            end
            if (feed[2].take) begin
                est_first <= est_rdata[64 * first_bank +: 64];
            end
            est_second <= est_rdata[64 * second_bank +: 64];
        end
    end

    // The group's phase at the lanes' bank selects: one register for each lane and each part of the selected
    // word, so that each register drives only the multiplexers of its part and is placed beside them
    always_ff @(posedge clk) begin
        for (int i = 0; i < SELECT_COPIES * LANES; i++) begin
            lane_phase[3 * i +: 3] <= feed[1].phase;
        end
    end

    assign lane_valid = feed_valid[2];
    assign lane_sel_hi = feed[2].sel_hi;
    assign lane_weight = feed[2].weight;
    assign lane_pilot = feed[2].pilot;

    assign reest_read_end = feed_valid[0] && feed[0].reest && feed[0].reg_last;
    assign reest_valid = feed_valid[2] && feed[2].reest;
    assign reest_first = feed[2].reg_first;
    assign reest_last = feed[2].reg_last;
    assign reest_final = feed[2].final_group;
    assign reest_set_b = feed[2].write_b;
    assign llr_valid = feed_valid[2] && feed[2].llr;
    assign llr_final = feed[2].final_group;

endmodule
