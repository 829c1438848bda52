module tdp_linker #(
    parameter TRACKS = 16
) (
    input  wire         clk,
    input  wire         px_rst_n,
    input  wire         scan_en,

    input  wire         candidate_valid,
    input  wire [8:0]   candidate_beat,
    input  wire [2:0]   candidate_lane,
    input  wire [19:0]  candidate_value,
    output wire         candidate_take,

    input  wire         head_held,
    input  wire         head_done,
    input  wire [15:0]  head_number,
    input  wire         head_fill,
    input  wire [3:0]   head_generation,
    input  wire [7:0]   head_gate,
    input  wire [1:0]   head_alpha,
    input  wire [2:0]   head_beta,
    input  wire [2:0]   head_miss_limit,
    input  wire [1:0]   head_seed_tolerance,
    input  wire [31:0]  head_hypotheses,
    input  wire [9:0]   head_beats,
    input  wire         head_framing_error,
    input  wire [11:0]  head_detected,
    input  wire [11:0]  head_dropped,
    input  wire [15:0]  head_merges,
    output wire         head_release,

    output reg  [1:0]   report_write,
    output reg  [31:0]  report_data0,
    output reg  [31:0]  report_data1,
    output reg  [1:0]   report_last,
    input  wire [5:0]   report_space,

    output reg          event_exposure_done,
    output reg          event_track_ended,
    output reg  [6:0]   active_tracks,
    output reg  [31:0]  list0_info,
    output reg  [31:0]  list1_info,

    input  wire         store_read_request,
    input  wire [8:0]   store_read_address,
    output reg  [31:0]  store_read_data,
    output reg          store_read_done
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] RUN   = 3'd1;
    localparam [2:0] STEP  = 3'd2;
    localparam [2:0] ENDS  = 3'd3;
    localparam [2:0] CHECK = 3'd4;
    localparam [2:0] CLOSE = 3'd5;

    integer i;
    integer k;
    integer h;

    reg  [2:0]  state;

    // configuration of the record in progress
    reg  [15:0] number;
    reg         fill;
    reg  [3:0]  generation;
    reg  [7:0]  gate;
    reg  [1:0]  alpha;
    reg  [2:0]  beta;
    reg  [3:0]  miss_limit;
    reg  [4:0]  hypothesis_x_low  [0:3];
    reg  [4:0]  hypothesis_x_high [0:3];
    reg  [4:0]  hypothesis_y_low  [0:3];
    reg  [4:0]  hypothesis_y_high [0:3];

    // per-record counts and end step progress
    reg  [7:0]  list_count;
    reg  [11:0] beyond_list;
    reg  [11:0] seed_full;
    reg  [11:0] no_free;
    reg  [15:0] step_index;
    reg  [15:0] step_number;
    reg  [15:0] last_step_number;
    reg         first_step;
    reg  [1:0]  end_phase;
    reg  [1:0]  close_phase;

    // slot state
    wire [12*TRACKS-1:0] slot_px;
    wire [12*TRACKS-1:0] slot_py;
    wire [8*TRACKS-1:0]  slot_vx;
    wire [8*TRACKS-1:0]  slot_vy;
    wire [3*TRACKS-1:0]  slot_miss;
    wire [TRACKS-1:0]    slot_active;
    wire [TRACKS-1:0]    slot_pending;
    wire [28*TRACKS-1:0] shadow_state;
    wire [16*TRACKS-1:0] shadow_velocity;
    reg  [TRACKS-1:0]    slot_claimed;
    reg  [TRACKS-1:0]    record_pending;
    reg  [TRACKS-1:0]    ended;
    reg  [TRACKS-1:0]    ended_reason;

    // seed tables
    reg  [5:0]  seed_x [0:15];
    reg  [5:0]  seed_y [0:15];
    reg  [15:0] seed_valid;
    reg  [5:0]  next_x [0:15];
    reg  [5:0]  next_y [0:15];
    reg  [4:0]  next_count;

    // link store port 0 and record writer
    reg         store_write_enable;
    reg  [8:0]  store_write_address;
    reg  [31:0] store_write_data;
    reg         writer_phase;
    reg  [5:0]  writer_index;
    reg         records_written;

    wire [31:0] store_read_word;
    reg         read_pending;
    reg         read_forward;
    reg  [31:0] read_forward_data;

    // pipeline stages
    reg         gate_valid;
    reg  [5:0]  gate_x;
    reg  [5:0]  gate_y;
    reg  [12:0] bound_x_low;
    reg  [12:0] bound_x_high;
    reg  [12:0] bound_y_low;
    reg  [12:0] bound_y_high;
    reg  [8:0]  gate_beat;
    reg  [19:0] gate_value;

    reg         select_valid;
    reg  [5:0]  select_x;
    reg  [5:0]  select_y;
    reg  [8:0]  select_beat;
    reg  [19:0] select_value;
    reg         select_matched;
    reg  [TRACKS-1:0] select_onehot;

    reg         apply_valid;
    reg  [5:0]  apply_x;
    reg  [5:0]  apply_y;
    reg  [8:0]  apply_beat;
    reg  [19:0] apply_value;
    reg         apply_matched;
    reg  [TRACKS-1:0] apply_onehot;
    reg  [5:0]  apply_slot;
    reg  [9:0]  apply_error_x;
    reg  [9:0]  apply_error_y;
    reg  [11:0] apply_px;
    reg  [11:0] apply_py;
    reg  [7:0]  apply_vx;
    reg  [7:0]  apply_vy;
    reg  [15:0] apply_hit;

    wire [5:0]  report_free = report_space - {4'd0, report_write[0]} - {4'd0, report_write[1]};

    // lowest request, by a prefix OR of log depth
    function [TRACKS-1:0] lowest;
        input [TRACKS-1:0] request;
        reg   [TRACKS-1:0] below;
        integer d;
        begin
            below = request << 1;
            for (d = 1; d < TRACKS; d = d * 2)
                below = below | (below << d);
            lowest = request & ~below;
        end
    endfunction

    function [5:0] encode;
        input [TRACKS-1:0] onehot;
        reg   [TRACKS-1:0] mask;
        integer b;
        integer n;
        begin
            for (b = 0; b < 6; b = b + 1) begin
                for (n = 0; n < TRACKS; n = n + 1)
                    mask[n] = n[b];
                encode[b] = |(onehot & mask);
            end
        end
    endfunction

    // gate and claim
    reg  [TRACKS-1:0] enclosed;
    reg  [12:0]       position_x;
    reg  [12:0]       position_y;

    always @(*) begin
        for (i = 0; i < TRACKS; i = i + 1) begin
            position_x = {slot_px[12*i+11], slot_px[12*i +: 12]};
            position_y = {slot_py[12*i+11], slot_py[12*i +: 12]};
            enclosed[i] = ($signed(position_x) >= $signed(bound_x_low)) && ($signed(position_x) <= $signed(bound_x_high))
                       && ($signed(position_y) >= $signed(bound_y_low)) && ($signed(position_y) <= $signed(bound_y_high));
        end
    end

    wire [TRACKS-1:0] gated = slot_active & ~slot_claimed & enclosed;
    wire [TRACKS-1:0] claim = lowest(gated);
    wire              seen = |gated;

    // claimed slot state and seed windows
    reg  [11:0]       chosen_px;
    reg  [11:0]       chosen_py;
    reg  [7:0]        chosen_vx;
    reg  [7:0]        chosen_vy;
    reg  [TRACKS-1:0] column;
    reg  [15:0]       window_hit;
    reg  [6:0]        offset_x;
    reg  [6:0]        offset_y;
    integer           j;

    wire [5:0] chosen_slot = encode(select_onehot);

    always @(*) begin
        for (j = 0; j < 12; j = j + 1) begin
            for (i = 0; i < TRACKS; i = i + 1)
                column[i] = slot_px[12*i + j];
            chosen_px[j] = |(column & select_onehot);
            for (i = 0; i < TRACKS; i = i + 1)
                column[i] = slot_py[12*i + j];
            chosen_py[j] = |(column & select_onehot);
        end
        for (j = 0; j < 8; j = j + 1) begin
            for (i = 0; i < TRACKS; i = i + 1)
                column[i] = slot_vx[8*i + j];
            chosen_vx[j] = |(column & select_onehot);
            for (i = 0; i < TRACKS; i = i + 1)
                column[i] = slot_vy[8*i + j];
            chosen_vy[j] = |(column & select_onehot);
        end
        // an offset beyond 5 bits never hits, as every seed window lies in -11..10
        for (k = 0; k < 16; k = k + 1) begin
            offset_x = {1'b0, select_x} - {1'b0, seed_x[k]};
            offset_y = {1'b0, select_y} - {1'b0, seed_y[k]};
            window_hit[k] = 1'b0;
            for (h = 0; h < 4; h = h + 1) begin
                if ((offset_x[6:4] == {3{offset_x[4]}}) && (offset_y[6:4] == {3{offset_y[4]}})
                 && ($signed(offset_x[4:0]) >= $signed(hypothesis_x_low[h])) && ($signed(offset_x[4:0]) <= $signed(hypothesis_x_high[h]))
                 && ($signed(offset_y[4:0]) >= $signed(hypothesis_y_low[h])) && ($signed(offset_y[4:0]) <= $signed(hypothesis_y_high[h])))
                    window_hit[k] = 1'b1;
            end
        end
    end

    wire [9:0]  error_x = {select_x, 4'd0} - chosen_px[9:0];
    wire [9:0]  error_y = {select_y, 4'd0} - chosen_py[9:0];

    // update
    wire [9:0]  step_x = $signed(apply_error_x) >>> alpha;
    wire [9:0]  step_y = $signed(apply_error_y) >>> alpha;
    wire [9:0]  nudge_x = $signed(apply_error_x) >>> beta;
    wire [9:0]  nudge_y = $signed(apply_error_y) >>> beta;
    wire [11:0] update_px = apply_px + {{2{step_x[9]}}, step_x};
    wire [11:0] update_py = apply_py + {{2{step_y[9]}}, step_y};
    wire [10:0] speed_x = {{3{apply_vx[7]}}, apply_vx} + {nudge_x[9], nudge_x};
    wire [10:0] speed_y = {{3{apply_vy[7]}}, apply_vy} + {nudge_y[9], nudge_y};
    wire [7:0]  update_vx = saturate(speed_x);
    wire [7:0]  update_vy = saturate(speed_y);

    function [7:0] saturate;
        input [10:0] value;
        begin
            if (!value[10] && (value[9:7] != 3'b000))
                saturate = 8'h7f;
            else if (value[10] && (value[9:7] != 3'b111))
                saturate = 8'h80;
            else
                saturate = value[7:0];
        end
    endfunction

    // seed pair and free slot
    wire [15:0]       pairs = apply_hit & seed_valid;
    reg  [15:0]       pair_below;
    reg  [15:0]       pair;
    reg  [5:0]        pair_x;
    reg  [5:0]        pair_y;
    wire              pair_found = |pairs;

    always @(*) begin
        pair_below = pairs << 1;
        pair_below = pair_below | (pair_below << 1);
        pair_below = pair_below | (pair_below << 2);
        pair_below = pair_below | (pair_below << 4);
        pair_below = pair_below | (pair_below << 8);
        pair = pairs & ~pair_below;
        pair_x = 6'd0;
        pair_y = 6'd0;
        for (k = 0; k < 16; k = k + 1) begin
            pair_x = pair_x | (seed_x[k] & {6{pair[k]}});
            pair_y = pair_y | (seed_y[k] & {6{pair[k]}});
        end
    end

    wire [TRACKS-1:0] free = ~slot_active & ~slot_pending;
    wire [TRACKS-1:0] free_first = lowest(free);
    wire [5:0]        free_slot = encode(free_first);
    wire              free_found = |free;

    wire [6:0]  travel_x = {1'b0, apply_x} - {1'b0, pair_x};
    wire [6:0]  travel_y = {1'b0, apply_y} - {1'b0, pair_y};
    wire [7:0]  seed_vx = saturate({{4{travel_x[6]}}, travel_x} << 4);
    wire [7:0]  seed_vy = saturate({{4{travel_y[6]}}, travel_y} << 4);

    wire [11:0] write_px = apply_matched ? update_px : {2'd0, apply_x, 4'd0};
    wire [11:0] write_py = apply_matched ? update_py : {2'd0, apply_y, 4'd0};
    wire [7:0]  write_vx = apply_matched ? update_vx : seed_vx;
    wire [7:0]  write_vy = apply_matched ? update_vy : seed_vy;

    // outcome and stalls
    wire        seeding = !apply_matched && pair_found && free_found;
    wire [1:0]  outcome = apply_matched ? 2'd0 : seeding ? 2'd1 : (next_count[4] ? 2'd3 : 2'd2);
    wire [5:0]  outcome_slot = apply_matched ? apply_slot : (seeding ? free_slot : 6'd0);
    wire        report_wait = report_free < 6'd2;
    wire        apply_advance = apply_valid && !report_wait;
    wire        select_advance = select_valid && (!apply_valid || apply_advance);
    wire        gate_advance = gate_valid && (!select_valid || select_advance);
    wire        gate_load = (state == RUN) && candidate_valid && (!gate_valid || gate_advance);
    wire        listing = apply_advance && !list_count[7];
    wire        update_fire = apply_advance && apply_matched;
    wire        seed_fire = apply_advance && seeding;
    wire        step_fire = (state == STEP) && records_written;
    wire        check_fire = state == CHECK;

    assign candidate_take = gate_load;

    wire [31:0] candidate_word0 = {4'd1, outcome, outcome_slot, apply_y, apply_x, number[7:0]};
    wire [9:0]  detection_cycle = {1'b0, apply_beat} + 10'd30;
    wire [31:0] candidate_word1 = {detection_cycle, 2'd0, apply_value};
    wire [31:0] list_word = {number[7:0], outcome, outcome_slot, 2'd0, apply_y, 2'd0, apply_x};

    // stage registers
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            gate_valid <= 1'b0;
            select_valid <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            if (gate_load)
                gate_valid <= 1'b1;
            else if (gate_advance)
                gate_valid <= 1'b0;
            if (gate_advance)
                select_valid <= 1'b1;
            else if (select_advance)
                select_valid <= 1'b0;
            if (select_advance)
                apply_valid <= 1'b1;
            else if (apply_advance)
                apply_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            gate_x <= 6'd0;
            gate_y <= 6'd0;
            bound_x_low <= 13'd0;
            bound_x_high <= 13'd0;
            bound_y_low <= 13'd0;
            bound_y_high <= 13'd0;
            gate_beat <= 9'd0;
            gate_value <= 20'd0;
            select_x <= 6'd0;
            select_y <= 6'd0;
            select_beat <= 9'd0;
            select_value <= 20'd0;
            select_matched <= 1'b0;
            select_onehot <= {TRACKS{1'b0}};
            apply_x <= 6'd0;
            apply_y <= 6'd0;
            apply_beat <= 9'd0;
            apply_value <= 20'd0;
            apply_matched <= 1'b0;
            apply_onehot <= {TRACKS{1'b0}};
            apply_slot <= 6'd0;
            apply_error_x <= 10'd0;
            apply_error_y <= 10'd0;
            apply_px <= 12'd0;
            apply_py <= 12'd0;
            apply_vx <= 8'd0;
            apply_vy <= 8'd0;
            apply_hit <= 16'd0;
        end else begin
            if (gate_load) begin
                gate_x <= {candidate_beat[2:0], candidate_lane};
                gate_y <= candidate_beat[8:3];
                bound_x_low <= {3'd0, candidate_beat[2:0], candidate_lane, 4'd0} - {5'd0, gate};
                bound_x_high <= {3'd0, candidate_beat[2:0], candidate_lane, 4'd0} + {5'd0, gate};
                bound_y_low <= {3'd0, candidate_beat[8:3], 4'd0} - {5'd0, gate};
                bound_y_high <= {3'd0, candidate_beat[8:3], 4'd0} + {5'd0, gate};
                gate_beat <= candidate_beat;
                gate_value <= candidate_value;
            end
            // the window check after an end step borrows the gate comparators
            if (step_fire) begin
                bound_x_low <= -{5'd0, gate};
                bound_x_high <= 13'd1008 + {5'd0, gate};
                bound_y_low <= -{5'd0, gate};
                bound_y_high <= 13'd1008 + {5'd0, gate};
            end
            if (gate_advance) begin
                select_x <= gate_x;
                select_y <= gate_y;
                select_beat <= gate_beat;
                select_value <= gate_value;
                select_matched <= seen;
                select_onehot <= claim;
            end
            if (select_advance) begin
                apply_x <= select_x;
                apply_y <= select_y;
                apply_beat <= select_beat;
                apply_value <= select_value;
                apply_matched <= select_matched;
                apply_onehot <= select_onehot;
                apply_slot <= chosen_slot;
                apply_error_x <= error_x;
                apply_error_y <= error_y;
                apply_px <= chosen_px;
                apply_py <= chosen_py;
                apply_vx <= chosen_vx;
                apply_vy <= chosen_vy;
                apply_hit <= window_hit;
            end
        end
    end

    // lowest ended slot for the track end reports, registered ahead of its use
    wire [TRACKS-1:0] end_first = lowest(ended);
    reg  [5:0]        end_index;
    reg               end_reason;
    reg               end_found;
    reg               final_step;

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            end_index <= 6'd0;
            end_reason <= 1'b0;
            end_found <= 1'b0;
            final_step <= 1'b0;
        end else begin
            end_index <= encode(end_first);
            end_reason <= |(end_first & ended_reason);
            end_found <= |ended;
            final_step <= step_index == head_merges;
        end
    end

    // slots
    genvar s;
    generate
        for (s = 0; s < TRACKS; s = s + 1) begin : slot
            wire        position_clk;
            wire        velocity_clk;
            wire        state_clk;
            wire        shadow_clk;
            wire        write = (update_fire && apply_onehot[s]) || (seed_fire && free_first[s]);
            wire [3:0]  misses = {1'b0, slot_miss[3*s +: 3]} + 4'd1;
            wire        missed_out = slot_active[s] && !slot_claimed[s] && (misses >= miss_limit);
            wire        move = step_fire && (slot_active[s] || slot_pending[s]) && !missed_out;
            reg  [11:0] px;
            reg  [11:0] py;
            reg  [7:0]  vx;
            reg  [7:0]  vy;
            reg  [2:0]  miss;
            reg         active;
            reg         pending;
            reg  [11:0] shadow_px;
            reg  [11:0] shadow_py;
            reg  [7:0]  shadow_vx;
            reg  [7:0]  shadow_vy;
            reg  [2:0]  shadow_miss;
            reg         shadow_active;

            assign slot_px[12*s +: 12] = px;
            assign slot_py[12*s +: 12] = py;
            assign slot_vx[8*s +: 8] = vx;
            assign slot_vy[8*s +: 8] = vy;
            assign slot_miss[3*s +: 3] = miss;
            assign slot_active[s] = active;
            assign slot_pending[s] = pending;
            assign shadow_state[28*s +: 28] = {shadow_active, shadow_miss, shadow_py, shadow_px};
            assign shadow_velocity[16*s +: 16] = {shadow_vy, shadow_vx};

            // the flops behind these exact enables have no hold path
            tdp_clock_gate u_position_gate (
                .clk       (clk),
                .enable    (move || write),
                .scan_en   (scan_en),
                .gated_clk (position_clk)
            );

            tdp_clock_gate u_velocity_gate (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gated_clk (velocity_clk)
            );

            tdp_clock_gate u_state_gate (
                .clk       (clk),
                .enable    (step_fire || check_fire || write),
                .scan_en   (scan_en),
                .gated_clk (state_clk)
            );

            tdp_clock_gate u_shadow_gate (
                .clk       (clk),
                .enable    (check_fire),
                .scan_en   (scan_en),
                .gated_clk (shadow_clk)
            );

            always @(posedge position_clk or negedge px_rst_n) begin
                if (!px_rst_n) begin
                    px <= 12'd0;
                    py <= 12'd0;
                end else if (step_fire) begin
                    px <= px + {{4{vx[7]}}, vx};
                    py <= py + {{4{vy[7]}}, vy};
                end else begin
                    px <= write_px;
                    py <= write_py;
                end
            end

            always @(posedge velocity_clk or negedge px_rst_n) begin
                if (!px_rst_n) begin
                    vx <= 8'd0;
                    vy <= 8'd0;
                end else begin
                    vx <= write_vx;
                    vy <= write_vy;
                end
            end

            always @(posedge state_clk or negedge px_rst_n) begin
                if (!px_rst_n) begin
                    miss <= 3'd0;
                    active <= 1'b0;
                    pending <= 1'b0;
                end else if (step_fire) begin
                    if (active && !slot_claimed[s])
                        miss <= misses[2:0];
                    else if (pending || active)
                        miss <= 3'd0;
                    active <= (active || pending) && !missed_out;
                    pending <= 1'b0;
                end else if (check_fire) begin
                    if (!enclosed[s])
                        active <= 1'b0;
                end else begin
                    miss <= 3'd0;
                    if (!apply_matched)
                        pending <= 1'b1;
                end
            end

            // record shadow, loaded with the window check, whose outcome its active bit takes directly
            always @(posedge shadow_clk) begin
                shadow_px <= px;
                shadow_py <= py;
                shadow_vx <= vx;
                shadow_vy <= vy;
                shadow_miss <= miss;
                shadow_active <= active && enclosed[s];
            end

            always @(posedge clk or negedge px_rst_n) begin
                if (!px_rst_n) begin
                    slot_claimed[s] <= 1'b0;
                    ended[s] <= 1'b0;
                    ended_reason[s] <= 1'b0;
                end else if (step_fire) begin
                    slot_claimed[s] <= 1'b0;
                    ended[s] <= missed_out;
                    ended_reason[s] <= 1'b0;
                end else if (check_fire) begin
                    if (slot_active[s] && !enclosed[s]) begin
                        ended[s] <= 1'b1;
                        ended_reason[s] <= 1'b1;
                    end
                end else begin
                    if (gate_advance && claim[s])
                        slot_claimed[s] <= 1'b1;
                    if ((state == ENDS) && (end_phase == 2'd2) && (end_index == s))
                        ended[s] <= 1'b0;
                end
            end
        end
    endgenerate

    // next record, lowest slot first
    wire [TRACKS-1:0] record_pick = lowest(record_pending);
    wire [5:0]        record_index = writer_phase ? writer_index : encode(record_pick);
    wire              pending_found = |record_pending;

    // slot read for end reports
    reg  [11:0] view_px;
    reg  [11:0] view_py;
    reg  [7:0]  view_vx;
    reg  [7:0]  view_vy;

    always @(*) begin
        view_px = 12'd0;
        view_py = 12'd0;
        view_vx = 8'd0;
        view_vy = 8'd0;
        for (i = 0; i < TRACKS; i = i + 1) begin
            view_px = view_px | (slot_px[12*i +: 12] & {12{end_index == i[5:0]}});
            view_py = view_py | (slot_py[12*i +: 12] & {12{end_index == i[5:0]}});
            view_vx = view_vx | (slot_vx[8*i +: 8] & {8{end_index == i[5:0]}});
            view_vy = view_vy | (slot_vy[8*i +: 8] & {8{end_index == i[5:0]}});
        end
    end

    // shadow read for records
    reg  [TRACKS-1:0] record_select;
    reg  [27:0]       record_state;
    reg  [15:0]       record_velocity;

    always @(*) begin
        record_state = 28'd0;
        record_velocity = 16'd0;
        for (i = 0; i < TRACKS; i = i + 1) begin
            record_select[i] = writer_phase ? (writer_index == i[5:0]) : record_pick[i];
            record_state = record_state | (shadow_state[28*i +: 28] & {28{record_select[i]}});
            record_velocity = record_velocity | (shadow_velocity[16*i +: 16] & {16{record_select[i]}});
        end
    end

    // an end step always leaves pending clear, so word a carries it as a constant 0
    wire [31:0] slot_word_a = {record_state[27], 4'd0, record_state[26:0]};
    wire [31:0] slot_word_b = {last_step_number, record_velocity};

    // record writer, held off in the window check while the shadow loads
    wire        port_free = !listing && (state != CHECK);
    wire        writer_write = port_free && (writer_phase || pending_found);

    // the shadow keeps the end step state until every record is written, because the next end step waits for that
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            writer_phase <= 1'b0;
            writer_index <= 6'd0;
            records_written <= 1'b0;
            record_pending <= {TRACKS{1'b0}};
        end else begin
            // a cycle late, which is safe because only an end step sets a record pending
            records_written <= !pending_found;
            if (writer_write) begin
                writer_phase <= !writer_phase;
                writer_index <= record_index;
            end
            for (i = 0; i < TRACKS; i = i + 1) begin
                if (step_fire && (first_step || slot_active[i] || slot_pending[i]))
                    record_pending[i] <= 1'b1;
                else if (writer_write && writer_phase && (writer_index == i[5:0]))
                    record_pending[i] <= 1'b0;
            end
        end
    end

    // link store port 0
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            store_write_enable <= 1'b0;
            store_write_address <= 9'd0;
            store_write_data <= 32'd0;
        end else begin
            store_write_enable <= listing || writer_write;
            if (listing) begin
                store_write_address <= {1'b0, number[0], list_count[6:0]};
                store_write_data <= list_word;
            end else if (writer_write) begin
                store_write_address <= {2'b10, record_index, writer_phase};
                store_write_data <= writer_phase ? slot_word_b : slot_word_a;
            end
        end
    end

    tdp_sram_512x32 u_store (
        .clk           (clk),
        .write_enable  (store_write_enable),
        .write_mask    (4'hf),
        .write_address (store_write_address),
        .write_data    (store_write_data),
        .read_enable   (store_read_request),
        .read_address  (store_read_address),
        .read_data     (store_read_word)
    );

    // link store port 1
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            read_pending <= 1'b0;
            read_forward <= 1'b0;
            read_forward_data <= 32'd0;
            store_read_done <= 1'b0;
        end else begin
            read_pending <= store_read_request;
            read_forward <= store_write_enable && (store_write_address == store_read_address);
            read_forward_data <= store_write_data;
            store_read_done <= read_pending;
        end
    end

    // reset on a clock edge, since the register clock reads these
    always @(posedge clk) begin
        if (!px_rst_n)
            store_read_data <= 32'd0;
        else if (read_pending)
            store_read_data <= read_forward ? read_forward_data : store_read_word;
    end

    // seed tables
    always @(posedge clk) begin
        for (k = 0; k < 16; k = k + 1) begin
            if (step_fire) begin
                seed_x[k] <= next_x[k];
                seed_y[k] <= next_y[k];
            end
            // written ahead of the decision, since only the count makes an entry valid
            if (apply_valid && !next_count[4] && (next_count[3:0] == k[3:0])) begin
                next_x[k] <= apply_x;
                next_y[k] <= apply_y;
            end
        end
    end

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            seed_valid <= 16'd0;
            next_count <= 5'd0;
        end else if (step_fire) begin
            for (k = 0; k < 16; k = k + 1)
                seed_valid[k] <= k < next_count;
            next_count <= 5'd0;
        end else if (apply_advance && !apply_matched) begin
            if (seeding)
                seed_valid <= seed_valid & ~pair;
            else if (!next_count[4])
                next_count <= next_count + 5'd1;
        end
    end

    // record sequence
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            state <= IDLE;
            number <= 16'd0;
            fill <= 1'b0;
            generation <= 4'd0;
            gate <= 8'd0;
            alpha <= 2'd0;
            beta <= 3'd0;
            miss_limit <= 4'd1;
            for (h = 0; h < 4; h = h + 1) begin
                hypothesis_x_low[h] <= 5'd0;
                hypothesis_x_high[h] <= 5'd0;
                hypothesis_y_low[h] <= 5'd0;
                hypothesis_y_high[h] <= 5'd0;
            end
            list_count <= 8'd0;
            beyond_list <= 12'd0;
            seed_full <= 12'd0;
            no_free <= 12'd0;
            step_index <= 16'd0;
            step_number <= 16'd0;
            last_step_number <= 16'd0;
            first_step <= 1'b1;
            end_phase <= 2'd0;
            close_phase <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (head_held) begin
                        state <= RUN;
                        number <= head_number;
                        fill <= head_fill;
                        generation <= head_generation;
                        gate <= head_gate;
                        alpha <= head_alpha;
                        beta <= head_beta;
                        miss_limit <= (head_miss_limit == 3'd0) ? 4'd1 : {1'b0, head_miss_limit};
                        for (h = 0; h < 4; h = h + 1) begin
                            hypothesis_x_low[h] <= {head_hypotheses[8*h+3], head_hypotheses[8*h +: 4]} - {3'd0, head_seed_tolerance};
                            hypothesis_x_high[h] <= {head_hypotheses[8*h+3], head_hypotheses[8*h +: 4]} + {3'd0, head_seed_tolerance};
                            hypothesis_y_low[h] <= {head_hypotheses[8*h+7], head_hypotheses[8*h+4 +: 4]} - {3'd0, head_seed_tolerance};
                            hypothesis_y_high[h] <= {head_hypotheses[8*h+7], head_hypotheses[8*h+4 +: 4]} + {3'd0, head_seed_tolerance};
                        end
                        list_count <= 8'd0;
                        beyond_list <= 12'd0;
                        seed_full <= 12'd0;
                        no_free <= 12'd0;
                        step_index <= 16'd0;
                        step_number <= head_number;
                    end
                end
                RUN: begin
                    if (head_done && !gate_valid && !select_valid && !apply_valid)
                        state <= STEP;
                end
                STEP: begin
                    if (step_fire) begin
                        state <= CHECK;
                        first_step <= 1'b0;
                        last_step_number <= step_number;
                    end
                end
                CHECK: begin
                    state <= ENDS;
                end
                // phase 0 lets the registered lowest ended slot settle
                ENDS: begin
                    if (end_phase == 2'd0) begin
                        end_phase <= 2'd3;
                    end else if (end_phase == 2'd2) begin
                        end_phase <= 2'd0;
                    end else if (end_phase == 2'd1) begin
                        if (report_free >= 6'd3)
                            end_phase <= 2'd2;
                    end else if (end_found) begin
                        end_phase <= 2'd1;
                    end else if (final_step) begin
                        end_phase <= 2'd0;
                        state <= CLOSE;
                    end else begin
                        end_phase <= 2'd0;
                        state <= STEP;
                        step_index <= step_index + 16'd1;
                        step_number <= step_number + 16'd1;
                    end
                end
                CLOSE: begin
                    if (close_phase == 2'd2) begin
                        close_phase <= 2'd0;
                        state <= IDLE;
                    end else if ((close_phase != 2'd0) || (report_free >= 6'd5)) begin
                        close_phase <= close_phase + 2'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            if (apply_advance) begin
                if (!list_count[7])
                    list_count <= list_count + 8'd1;
                else if (beyond_list != 12'hfff)
                    beyond_list <= beyond_list + 12'd1;
                if (!apply_matched && pair_found && !free_found && (no_free != 12'hfff))
                    no_free <= no_free + 12'd1;
                if (!apply_matched && !seeding && next_count[4] && (seed_full != 12'hfff))
                    seed_full <= seed_full + 12'd1;
            end
        end
    end

    // reports
    wire        end_report_start = (state == ENDS) && (end_phase == 2'd1) && (report_free >= 6'd3);
    wire        end_report_finish = (state == ENDS) && (end_phase == 2'd2);
    wire        close_start = (state == CLOSE) && (close_phase == 2'd0) && (report_free >= 6'd5);
    wire [31:0] end_word0 = {4'd2, end_reason, 1'b0, end_index, 4'd0, last_step_number};
    wire [31:0] end_word1 = {4'd0, view_py, 4'd0, view_px};
    wire [31:0] end_word2 = {16'd0, view_vy, view_vx};
    wire [31:0] close_word0 = {4'd3, head_framing_error, fill, head_beats, number};
    wire [31:0] close_word1 = {generation, head_detected, 4'd0, head_dropped};
    wire [31:0] close_word2 = {4'd0, beyond_list, 4'd0, seed_full};
    wire [31:0] close_word3 = {head_merges, 4'd0, no_free};
    wire [31:0] close_word4 = {25'd0, active_tracks};

    assign head_release = (state == CLOSE) && (close_phase == 2'd2);

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            report_write <= 2'b00;
            report_data0 <= 32'd0;
            report_data1 <= 32'd0;
            report_last <= 2'b00;
            event_exposure_done <= 1'b0;
            event_track_ended <= 1'b0;
        end else begin
            report_write <= 2'b00;
            report_last <= 2'b00;
            event_exposure_done <= 1'b0;
            event_track_ended <= 1'b0;
            if (apply_advance) begin
                report_write <= 2'b11;
                report_data0 <= candidate_word0;
                report_data1 <= candidate_word1;
                report_last <= 2'b10;
            end else if (end_report_start) begin
                report_write <= 2'b11;
                report_data0 <= end_word0;
                report_data1 <= end_word1;
            end else if (end_report_finish) begin
                report_write <= 2'b01;
                report_data0 <= end_word2;
                report_last <= 2'b01;
                event_track_ended <= 1'b1;
            end else if (close_start) begin
                report_write <= 2'b11;
                report_data0 <= close_word0;
                report_data1 <= close_word1;
            end else if ((state == CLOSE) && (close_phase == 2'd1)) begin
                report_write <= 2'b11;
                report_data0 <= close_word2;
                report_data1 <= close_word3;
            end else if ((state == CLOSE) && (close_phase == 2'd2)) begin
                report_write <= 2'b01;
                report_data0 <= close_word4;
                report_last <= 2'b01;
                event_exposure_done <= 1'b1;
            end
        end
    end

    // counts for the register clock
    reg  [6:0] active_sum;

    always @(*) begin
        active_sum = 7'd0;
        for (i = 0; i < TRACKS; i = i + 1)
            active_sum = active_sum + {6'd0, slot_active[i]};
    end

    always @(posedge clk) begin
        if (!px_rst_n) begin
            active_tracks <= 7'd0;
            list0_info <= 32'd0;
            list1_info <= 32'd0;
        end else begin
            active_tracks <= active_sum;
            if (listing && !number[0])
                list0_info <= {1'b1, 7'd0, list_count + 8'd1, number};
            if (listing && number[0])
                list1_info <= {1'b1, 7'd0, list_count + 8'd1, number};
            if (step_fire && !step_number[0])
                list0_info <= {1'b1, 7'd0, (step_index == 16'd0) ? list_count : 8'd0, step_number};
            if (step_fire && step_number[0])
                list1_info <= {1'b1, 7'd0, (step_index == 16'd0) ? list_count : 8'd0, step_number};
        end
    end

endmodule
