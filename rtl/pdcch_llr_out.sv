// LLR packer and east port

module pdcch_llr_out #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                port_rst,

    // Pass 3 hand-over
    input  logic                start,
    input  logic [3:0]          start_tag,
    input  logic [8:0]          start_words,
    output logic                free,

    // Group marks, aligned with the grid read data
    input  logic                in_valid,
    input  logic                in_final,
    input  logic [LANES-1:0]    in_pilot,

    // LLR pairs from the lanes
    input  logic [16*LANES-1:0] lane_llr,

    // LLR banks, set s bank b at index 2 s + b
    output logic [3:0]          wr_en,
    output logic [7:0]          wr_addr,
    output logic [63:0]         wr_data,
    output logic [3:0]          rd_en,
    output logic [7:0]          rd_addr,
    input  logic [255:0]        rdata,

    // East port
    output logic                dec_valid,
    output logic [63:0]         dec_data,
    output logic [3:0]          dec_tag,
    input  logic                dec_ready,
    output logic                job_done,
    output logic                draining
);

    localparam int DEPTH = 4;

    // Marks wait for the lanes, stages 2 to 11
    logic [9:0]              mark_valid;
    logic [9:0]              mark_final;
    logic [LANES-1:0]        mark_pilot [10];

    // Compaction of the group's data elements
    logic [15:0]             packed_llr [LANES];
    logic [2:0]              packed_count;
    logic                    group_valid;
    logic                    group_final;
    logic [15:0]             group_llr [LANES];
    logic [2:0]              group_count;

    // Word assembly
    logic [1:0]              fill;
    logic [15:0]             pending [3];
    logic [15:0]             merged [7];
    logic [2:0]              total;
    logic [2:0]              fill_next;
    logic                    flush;
    logic                    emit;
    logic                    word_last;
    logic [63:0]             word;
    logic [8:0]              word_index;

    // LLR sets
    logic [1:0]              set_busy;
    logic [1:0]              set_ready;
    logic [1:0]              set_full;
    logic [3:0]              set_tag [2];
    logic [8:0]              set_words [2];
    logic                    next_set;
    logic                    fill_set;
    logic                    read_set;
    logic                    out_set;

    // Drain reads: issued, in the macro, in the wrapper
    logic                    drain_go;
    logic                    drain_last;
    logic [8:0]              drain_index;
    logic [2:0]              flight;
    logic [1:0]              flight_bank [3];
    logic [3:0]              flight_tag [3];
    logic                    flight_last [3];

    // Prefetch queue ahead of the port register
    logic [63:0]             queue_data [DEPTH];
    logic [3:0]              queue_tag [DEPTH];
    logic                    queue_last [DEPTH];
    logic [1:0]              queue_write;
    logic [1:0]              queue_read;
    logic [2:0]              queue_count;
    logic                    queue_empty;
    logic                    arrive;
    logic [63:0]             arrive_data;
    logic                    head_valid;
    logic [63:0]             head_data;
    logic [3:0]              head_tag;
    logic [3:0]              next_tag;
    logic                    head_last;
    logic                    out_last;
    logic [1:0]              take_write;
    logic [1:0]              take_read;
    logic [2:0]              take_count;
    logic [1:0]              hold_write;
    logic [1:0]              hold_read;
    logic [2:0]              hold_count;
    logic                    hold_valid;
    logic [63:0]             hold_data;
    logic [3:0]              hold_tag;
    logic                    hold_last;

    // Delay the marks
    always_ff @(posedge clk) begin
        if (rst) begin
            mark_valid <= '0;
        end else begin
            mark_valid <= {mark_valid[8:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        mark_final <= {mark_final[8:0], in_final};
        mark_pilot[0] <= in_pilot;
        for (int s = 1; s < 10; s++) begin
            mark_pilot[s] <= mark_pilot[s - 1];
        end
    end

    // Move the data elements of the group to the front
    always_comb begin
        packed_count = '0;
        for (int k = 0; k < LANES; k++) begin
            packed_llr[k] = '0;
        end
        for (int i = 0; i < LANES; i++) begin
            if (!mark_pilot[9][i]) begin
                packed_llr[packed_count[1:0]] = lane_llr[16 * i +: 16];
                packed_count = packed_count + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= mark_valid[9];
        end
    end

    always_ff @(posedge clk) begin
        group_final <= mark_final[9];
        for (int k = 0; k < LANES; k++) begin
            group_llr[k] <= packed_llr[k];
        end
        group_count <= packed_count;
    end

    // Join the pending pairs and the group's pairs; the slots past the
    // last pair stay zero, which pads the job's last word
    assign total = {1'b0, fill} + group_count;
    assign fill_next = (total >= 3'd4) ? total - 3'd4 : total;

    always_comb begin
        for (int k = 0; k < 7; k++) begin
            merged[k] = '0;
            if (k < int'(fill)) begin
                merged[k] = pending[k];
            end else if (k - int'(fill) < LANES) begin
                merged[k] = group_llr[k - int'(fill)];
            end
        end
    end

    assign emit = flush || (group_valid && total >= 3'd4);
    assign word_last = flush || (group_valid && group_final && fill_next == '0);
    assign word = flush ? {16'b0, pending[2], pending[1], pending[0]}
                        : {merged[3], merged[2], merged[1], merged[0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= '0;
            flush <= 1'b0;
            word_index <= '0;
            wr_en <= '0;
        end else begin
            if (flush) begin
                fill <= '0;
                flush <= 1'b0;
            end else if (group_valid) begin
                fill <= fill_next[1:0];
                flush <= group_final && (fill_next != '0);
            end
            if (emit) begin
                word_index <= word_last ? 9'd0 : word_index + 9'd1;
            end
            wr_en <= emit ? (4'b0001 << {fill_set, word_index[0]}) : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (flush) begin
                pending[k] <= '0;
            end else if (group_valid) begin
                pending[k] <= (total >= 3'd4) ? merged[k + 4] : merged[k];
            end
        end
        wr_addr <= word_index[8:1];
        wr_data <= word;
    end

    // Set hand-over: pass 3 fills one set while the port drains the other
    assign free = !set_busy[next_set];
    assign draining = |set_full;

    always_ff @(posedge clk) begin
        if (rst) begin
            set_busy <= '0;
            set_ready <= '0;
            set_full <= '0;
            next_set <= 1'b0;
            fill_set <= 1'b0;
            out_set <= 1'b0;
        end else begin
            if (start) begin
                set_busy[next_set] <= 1'b1;
                fill_set <= next_set;
                next_set <= !next_set;
            end
            if (emit && word_last) begin
                set_ready[fill_set] <= 1'b1;
                set_full[fill_set] <= 1'b1;
            end
            if (drain_go && drain_last) begin
                set_ready[read_set] <= 1'b0;
            end
            if (job_done) begin
                set_busy[out_set] <= 1'b0;
                set_full[out_set] <= 1'b0;
                out_set <= !out_set;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            set_tag[next_set] <= start_tag;
            set_words[next_set] <= start_words;
        end
    end

    // Read ahead while the queue and the reads in flight leave room
    assign drain_go = set_ready[read_set] && ({1'b0, queue_count} + 4'(flight[0]) + 4'(flight[1]) + 4'(flight[2])
                                             < 4'(DEPTH));
    assign drain_last = (drain_index == set_words[read_set] - 9'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_index <= '0;
            read_set <= 1'b0;
            rd_en <= '0;
            flight <= '0;
        end else begin
            if (drain_go) begin
                drain_index <= drain_last ? 9'd0 : drain_index + 9'd1;
                read_set <= drain_last ? !read_set : read_set;
            end
            rd_en <= drain_go ? (4'b0001 << {read_set, drain_index[0]}) : 4'b0000;
            flight <= {flight[1:0], drain_go};
        end
    end

    always_ff @(posedge clk) begin
        rd_addr <= drain_index[8:1];
        flight_bank[0] <= {read_set, drain_index[0]};
        flight_tag[0] <= set_tag[read_set];
        flight_last[0] <= drain_last;
        for (int s = 1; s < 3; s++) begin
            flight_bank[s] <= flight_bank[s - 1];
            flight_tag[s] <= flight_tag[s - 1];
            flight_last[s] <= flight_last[s - 1];
        end
    end

    // Queue: a word in the wrapper goes straight to the port register when
    // the queue is empty. dec_ready only selects between two next states
    // formed from flops, one gate level before the port flops.
    assign arrive = flight[2];
    assign arrive_data = rdata[64 * flight_bank[2] +: 64];
    assign queue_empty = (queue_count == '0);
    assign head_valid = !queue_empty || arrive;
    assign head_data = queue_empty ? arrive_data : queue_data[queue_read];
    assign head_tag = queue_empty ? flight_tag[2] : queue_tag[queue_read];
    assign head_last = queue_empty ? flight_last[2] : queue_last[queue_read];

    // Keep the tag port at a known value until a word arrives
    assign next_tag = head_valid ? head_tag : dec_tag;

    always_ff @(posedge clk) begin
        if (arrive) begin
            queue_data[queue_write] <= arrive_data;
            queue_tag[queue_write] <= flight_tag[2];
            queue_last[queue_write] <= flight_last[2];
        end
    end

    // Next states when the port register takes the head, and when it holds
    assign take_write = queue_write + 2'(arrive && !queue_empty);
    assign take_read = queue_read + 2'(!queue_empty);
    assign take_count = queue_count + 3'(arrive && !queue_empty) - 3'(!queue_empty);
    assign hold_write = dec_valid ? queue_write + 2'(arrive) : take_write;
    assign hold_read = dec_valid ? queue_read : take_read;
    assign hold_count = dec_valid ? queue_count + 3'(arrive) : take_count;
    assign hold_valid = dec_valid || head_valid;
    assign hold_data = dec_valid ? dec_data : head_data;
    assign hold_tag = dec_valid ? dec_tag : next_tag;
    assign hold_last = dec_valid ? out_last : head_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            queue_write <= dec_ready ? take_write : hold_write;
            queue_read <= dec_ready ? take_read : hold_read;
            queue_count <= dec_ready ? take_count : hold_count;
        end
    end

    // Port register
    always_ff @(posedge clk) begin
        if (port_rst || rst) begin
            dec_valid <= 1'b0;
            dec_tag <= '0;
        end else begin
            dec_valid <= dec_ready ? head_valid : hold_valid;
            dec_tag <= dec_ready ? next_tag : hold_tag;
        end
    end

    always_ff @(posedge clk) begin
        dec_data <= dec_ready ? head_data : hold_data;
        out_last <= dec_ready ? head_last : hold_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            job_done <= 1'b0;
        end else begin
            job_done <= dec_ready && dec_valid && out_last;
        end
    end

endmodule
