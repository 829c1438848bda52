module tdp_cand_queue (
    input  wire         clk,
    input  wire         px_rst_n,

    input  wire         record_open,
    input  wire [15:0]  record_number,
    input  wire         record_fill,
    input  wire [3:0]   record_generation,
    input  wire [7:0]   record_gate,
    input  wire [1:0]   record_alpha,
    input  wire [2:0]   record_beta,
    input  wire [2:0]   record_miss_limit,
    input  wire [1:0]   record_seed_tolerance,
    input  wire [31:0]  record_hypotheses,

    input  wire         flag_valid,
    input  wire [7:0]   flag_mask,
    input  wire [8:0]   flag_beat,
    input  wire [159:0] flag_value,

    input  wire         record_close,
    input  wire [9:0]   record_beats,
    input  wire         record_framing_error,

    output reg  [2:0]   event_candidates,
    output reg  [2:0]   event_dropped,
    output reg          event_merged,
    output reg          event_ends_lost,

    output wire         candidate_valid,
    output wire [8:0]   candidate_beat,
    output wire [2:0]   candidate_lane,
    output wire [19:0]  candidate_value,
    input  wire         candidate_take,

    output wire         head_held,
    output wire         head_done,
    output wire [15:0]  head_number,
    output wire         head_fill,
    output wire [3:0]   head_generation,
    output wire [7:0]   head_gate,
    output wire [1:0]   head_alpha,
    output wire [2:0]   head_beta,
    output wire [2:0]   head_miss_limit,
    output wire [1:0]   head_seed_tolerance,
    output wire [31:0]  head_hypotheses,
    output wire [9:0]   head_beats,
    output wire         head_framing_error,
    output wire [11:0]  head_detected,
    output wire [11:0]  head_dropped,
    output wire [15:0]  head_merges,
    input  wire         head_release
);

    integer i;
    integer k;
    integer l;

    // exposure records
    reg  [15:0] exposure_number          [0:7];
    reg         exposure_fill            [0:7];
    reg  [3:0]  exposure_generation      [0:7];
    reg  [7:0]  exposure_gate            [0:7];
    reg  [1:0]  exposure_alpha           [0:7];
    reg  [2:0]  exposure_beta            [0:7];
    reg  [2:0]  exposure_miss_limit      [0:7];
    reg  [1:0]  exposure_seed_tolerance  [0:7];
    reg  [31:0] exposure_hypotheses      [0:7];
    reg  [9:0]  exposure_beats           [0:7];
    reg         exposure_framing_error   [0:7];
    reg  [11:0] exposure_detected        [0:7];
    reg  [11:0] exposure_dropped         [0:7];
    reg  [15:0] exposure_merges          [0:7];
    reg  [6:0]  closes_due            [0:7];
    reg  [7:0]  own_closed;

    reg  [2:0]  record_head;
    reg  [2:0]  record_tail;
    reg  [3:0]  records_held;

    wire [2:0]  record_newest = record_tail - 3'd1;
    wire        records_full = records_held[3];
    wire        allocate = record_open && !records_full;
    wire        merge = record_open && records_full;

    // candidate entries
    reg  [2:0]  entry_record [0:15];
    reg  [8:0]  entry_beat   [0:15];
    reg  [2:0]  entry_lane   [0:15];
    reg  [19:0] entry_value  [0:15];

    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    reg  [4:0]  queue_count;
    reg         dropping;

    // oldest record still waiting for a close
    reg  [2:0]  close_record;
    wire [2:0]  close_next = close_record + 3'd1;
    wire        close_found = closes_due[close_record] != 7'd0;
    wire        close_last = closes_due[close_record] == 7'd1;
    wire        close_moves = record_close && close_last && !(merge && (record_newest == close_record));

    // owner of this cycle's flags
    wire [2:0]  flag_record = (record_close && close_last) ? close_next : close_record;
    wire        flag_merged = record_close ? !close_last : own_closed[close_record];
    wire        flag_owned = close_found && !(record_close && close_last && (closes_due[close_next] == 7'd0));

    // compaction of the set lanes
    reg  [2:0]  rank [0:7];
    reg  [3:0]  flag_count;
    reg  [2:0]  packed_lane  [0:3];
    reg  [19:0] packed_value [0:3];

    always @(*) begin
        flag_count = 4'd0;
        for (l = 0; l < 8; l = l + 1) begin
            rank[l] = flag_count[2:0];
            flag_count = flag_count + {3'd0, flag_mask[l]};
        end
        for (k = 0; k < 4; k = k + 1) begin
            packed_lane[k] = 3'd0;
            packed_value[k] = 20'd0;
            for (l = 0; l < 8; l = l + 1) begin
                if (flag_mask[l] && (rank[l] == k[2:0])) begin
                    packed_lane[k] = packed_lane[k] | l[2:0];
                    packed_value[k] = packed_value[k] | flag_value[20*l +: 20];
                end
            end
        end
    end

    // prefix rule
    wire [2:0]  offered = flag_valid ? flag_count[2:0] : 3'd0;
    wire [4:0]  room = 5'd16 - queue_count;
    wire        refuse = !flag_owned || flag_merged || (dropping && !record_close);
    wire [2:0]  accepted = refuse ? 3'd0 : (({2'd0, offered} > room) ? room[2:0] : offered);
    wire [2:0]  dropped = offered - accepted;
    wire        take = candidate_take && candidate_valid;

    // the late take only selects between counts formed ahead
    wire [4:0]  count_more = queue_count + {2'd0, accepted};
    wire [4:0]  count_less = count_more - 5'd1;
    wire [3:0]  head_next = queue_head + 4'd1;

    // the packed flags are rotated onto four banks to give each entry a single source
    reg  [22:0] bank_word [0:3];
    reg  [1:0]  turn;
    reg  [3:0]  offset;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            turn = k[1:0] - queue_tail[1:0];
            bank_word[k] = {packed_lane[turn], packed_value[turn]};
        end
    end

    reg  [15:0] entry_write;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            offset = i[3:0] - queue_tail;
            entry_write[i] = {1'b0, offset} < {2'd0, accepted};
        end
    end

    // queue storage
    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (entry_write[i]) begin
                entry_record[i] <= flag_record;
                entry_beat[i] <= flag_beat;
                entry_lane[i] <= bank_word[i % 4][22:20];
                entry_value[i] <= bank_word[i % 4][19:0];
            end
        end
    end

    // queue pointers
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
            dropping <= 1'b0;
        end else begin
            queue_tail <= queue_tail + {1'b0, accepted};
            if (take)
                queue_head <= head_next;
            queue_count <= take ? count_less : count_more;
            if (dropped != 3'd0)
                dropping <= 1'b1;
            else if (record_close)
                dropping <= 1'b0;
        end
    end

    assign candidate_valid = (queue_count != 5'd0) && (entry_record[queue_head] == record_head);
    assign candidate_beat = entry_beat[queue_head];
    assign candidate_lane = entry_lane[queue_head];
    assign candidate_value = entry_value[queue_head];

    // record fields set at open and close
    always @(posedge clk) begin
        if (allocate) begin
            exposure_number[record_tail] <= record_number;
            exposure_fill[record_tail] <= record_fill;
            exposure_generation[record_tail] <= record_generation;
            exposure_gate[record_tail] <= record_gate;
            exposure_alpha[record_tail] <= record_alpha;
            exposure_beta[record_tail] <= record_beta;
            exposure_miss_limit[record_tail] <= record_miss_limit;
            exposure_seed_tolerance[record_tail] <= record_seed_tolerance;
            exposure_hypotheses[record_tail] <= record_hypotheses;
        end
        if (record_close && close_found && !own_closed[close_record]) begin
            exposure_beats[close_record] <= record_beats;
            exposure_framing_error[close_record] <= record_framing_error;
        end
    end

    // record counters; a record that takes over at a close has counted nothing yet
    wire        counts_fresh = record_close && close_last;
    wire [12:0] detected_sum = (counts_fresh ? 13'd0 : {1'b0, exposure_detected[close_record]}) + {10'd0, offered};
    wire [12:0] dropped_sum = (counts_fresh ? 13'd0 : {1'b0, exposure_dropped[close_record]}) + {10'd0, dropped};
    wire [15:0] merges_newest = exposure_merges[record_newest];
    wire        merges_full = merges_newest == 16'hffff;
    wire [15:0] merges_next = merges_newest + 16'd1;

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            record_head <= 3'd0;
            record_tail <= 3'd0;
            records_held <= 4'd0;
            close_record <= 3'd0;
            own_closed <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                closes_due[i] <= 7'd0;
                exposure_detected[i] <= 12'd0;
                exposure_dropped[i] <= 12'd0;
                exposure_merges[i] <= 16'd0;
            end
        end else begin
            if (allocate)
                record_tail <= record_tail + 3'd1;
            if (head_release)
                record_head <= record_head + 3'd1;
            records_held <= records_held + {3'd0, allocate} - {3'd0, head_release};

            // a merge into a newest record that was already closed opens it again
            if (merge && (closes_due[record_newest] == 7'd0))
                close_record <= record_newest;
            else if (close_moves)
                close_record <= close_next;

            for (i = 0; i < 8; i = i + 1) begin
                if (allocate && (record_tail == i[2:0])) begin
                    closes_due[i] <= 7'd1;
                    own_closed[i] <= 1'b0;
                    exposure_detected[i] <= 12'd0;
                    exposure_dropped[i] <= 12'd0;
                    exposure_merges[i] <= 16'd0;
                end else begin
                    closes_due[i] <= closes_due[i]
                                 + {6'd0, merge && (record_newest == i[2:0])}
                                 - {6'd0, record_close && close_found && (close_record == i[2:0])};
                    if (record_close && close_found && (close_record == i[2:0]))
                        own_closed[i] <= 1'b1;
                    if (flag_valid && flag_owned && (flag_record == i[2:0])) begin
                        exposure_detected[i] <= detected_sum[12] ? 12'hfff : detected_sum[11:0];
                        exposure_dropped[i] <= dropped_sum[12] ? 12'hfff : dropped_sum[11:0];
                    end
                    if (merge && (record_newest == i[2:0]) && !merges_full)
                        exposure_merges[i] <= merges_next;
                end
            end
        end
    end

    // events
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            event_candidates <= 3'd0;
            event_dropped <= 3'd0;
            event_merged <= 1'b0;
            event_ends_lost <= 1'b0;
        end else begin
            event_candidates <= offered;
            event_dropped <= dropped;
            event_merged <= merge;
            event_ends_lost <= merge && merges_full;
        end
    end

    // oldest record for the linker
    assign head_held = records_held != 4'd0;
    assign head_done = head_held && (closes_due[record_head] == 7'd0) && !candidate_valid;
    assign head_number = exposure_number[record_head];
    assign head_fill = exposure_fill[record_head];
    assign head_generation = exposure_generation[record_head];
    assign head_gate = exposure_gate[record_head];
    assign head_alpha = exposure_alpha[record_head];
    assign head_beta = exposure_beta[record_head];
    assign head_miss_limit = exposure_miss_limit[record_head];
    assign head_seed_tolerance = exposure_seed_tolerance[record_head];
    assign head_hypotheses = exposure_hypotheses[record_head];
    assign head_beats = exposure_beats[record_head];
    assign head_framing_error = exposure_framing_error[record_head];
    assign head_detected = exposure_detected[record_head];
    assign head_dropped = exposure_dropped[record_head];
    assign head_merges = exposure_merges[record_head];

endmodule
