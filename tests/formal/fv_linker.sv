// each proof keeps a copy of the one register that its mutant changes, built as the mutant builds it, and shows that
// no register of the design reads it where the two differ
// clk is free to hold either level for any number of steps; scan_en is 0, as sign-off's [[inserted]] holds it
module fv_linker (
    input  wire         clk,
    input  wire         px_rst_n,
    input  wire         record_open_in,
    input  wire [15:0]  record_number_in,
    input  wire         record_fill_in,
    input  wire [3:0]   record_generation_in,
    input  wire [7:0]   record_gate_in,
    input  wire [1:0]   record_alpha_in,
    input  wire [2:0]   record_beta_in,
    input  wire [2:0]   record_miss_limit_in,
    input  wire [1:0]   record_seed_tolerance_in,
    input  wire [31:0]  record_hypotheses_in,
    input  wire         flag_valid_in,
    input  wire [7:0]   flag_mask_in,
    input  wire [8:0]   flag_beat_in,
    input  wire [159:0] flag_value_in,
    input  wire         record_close_in,
    input  wire [9:0]   record_beats_in,
    input  wire         record_framing_error_in,
    input  wire [5:0]   report_space_in,
    input  wire         store_read_request,
    input  wire [8:0]   store_read_address
);

    reg         record_open;
    reg [15:0]  record_number;
    reg         record_fill;
    reg [3:0]   record_generation;
    reg [7:0]   record_gate;
    reg [1:0]   record_alpha;
    reg [2:0]   record_beta;
    reg [2:0]   record_miss_limit;
    reg [1:0]   record_seed_tolerance;
    reg [31:0]  record_hypotheses;
    reg         flag_valid;
    reg [7:0]   flag_mask;
    reg [8:0]   flag_beat;
    reg [159:0] flag_value;
    reg         record_close;
    reg [9:0]   record_beats;
    reg         record_framing_error;
    reg [5:0]   report_space;

    always @(posedge clk) begin
        record_open <= record_open_in;
        record_number <= record_number_in;
        record_fill <= record_fill_in;
        record_generation <= record_generation_in;
        record_gate <= record_gate_in;
        record_alpha <= record_alpha_in;
        record_beta <= record_beta_in;
        record_miss_limit <= record_miss_limit_in;
        record_seed_tolerance <= record_seed_tolerance_in;
        record_hypotheses <= record_hypotheses_in;
        flag_valid <= flag_valid_in;
        flag_mask <= flag_mask_in;
        flag_beat <= flag_beat_in;
        flag_value <= flag_value_in;
        record_close <= record_close_in;
        record_beats <= record_beats_in;
        record_framing_error <= record_framing_error_in;
        report_space <= report_space_in;
    end

    wire [2:0]  event_candidates;
    wire [2:0]  event_dropped;
    wire        event_merged;
    wire        event_ends_lost;
    wire        candidate_valid;
    wire [8:0]  candidate_beat;
    wire [2:0]  candidate_lane;
    wire [19:0] candidate_value;
    wire        candidate_take;
    wire        head_held;
    wire        head_done;
    wire [15:0] head_number;
    wire        head_fill;
    wire [3:0]  head_generation;
    wire [7:0]  head_gate;
    wire [1:0]  head_alpha;
    wire [2:0]  head_beta;
    wire [2:0]  head_miss_limit;
    wire [1:0]  head_seed_tolerance;
    wire [31:0] head_hypotheses;
    wire [9:0]  head_beats;
    wire        head_framing_error;
    wire [11:0] head_detected;
    wire [11:0] head_dropped;
    wire [15:0] head_merges;
    wire        head_release;

    tdp_cand_queue u_cand_queue (
        .clk                   (clk),
        .px_rst_n              (px_rst_n),
        .record_open           (record_open),
        .record_number         (record_number),
        .record_fill           (record_fill),
        .record_generation     (record_generation),
        .record_gate           (record_gate),
        .record_alpha          (record_alpha),
        .record_beta           (record_beta),
        .record_miss_limit     (record_miss_limit),
        .record_seed_tolerance (record_seed_tolerance),
        .record_hypotheses     (record_hypotheses),
        .flag_valid            (flag_valid),
        .flag_mask             (flag_mask),
        .flag_beat             (flag_beat),
        .flag_value            (flag_value),
        .record_close          (record_close),
        .record_beats          (record_beats),
        .record_framing_error  (record_framing_error),
        .event_candidates      (event_candidates),
        .event_dropped         (event_dropped),
        .event_merged          (event_merged),
        .event_ends_lost       (event_ends_lost),
        .candidate_valid       (candidate_valid),
        .candidate_beat        (candidate_beat),
        .candidate_lane        (candidate_lane),
        .candidate_value       (candidate_value),
        .candidate_take        (candidate_take),
        .head_held             (head_held),
        .head_done             (head_done),
        .head_number           (head_number),
        .head_fill             (head_fill),
        .head_generation       (head_generation),
        .head_gate             (head_gate),
        .head_alpha            (head_alpha),
        .head_beta             (head_beta),
        .head_miss_limit       (head_miss_limit),
        .head_seed_tolerance   (head_seed_tolerance),
        .head_hypotheses       (head_hypotheses),
        .head_beats            (head_beats),
        .head_framing_error    (head_framing_error),
        .head_detected         (head_detected),
        .head_dropped          (head_dropped),
        .head_merges           (head_merges),
        .head_release          (head_release)
    );

    wire [1:0]  report_write;
    wire [31:0] report_data0;
    wire [31:0] report_data1;
    wire [1:0]  report_last;
    wire        event_exposure_done;
    wire        event_track_ended;
    wire [6:0]  active_tracks;
    wire [31:0] list0_info;
    wire [31:0] list1_info;
    wire [31:0] store_read_data;
    wire        store_read_done;

    tdp_linker #(
        .TRACKS (16)
    ) u_linker (
        .clk                 (clk),
        .px_rst_n            (px_rst_n),
        .scan_en             (1'b0),
        .candidate_valid     (candidate_valid),
        .candidate_beat      (candidate_beat),
        .candidate_lane      (candidate_lane),
        .candidate_value     (candidate_value),
        .candidate_take      (candidate_take),
        .head_held           (head_held),
        .head_done           (head_done),
        .head_number         (head_number),
        .head_fill           (head_fill),
        .head_generation     (head_generation),
        .head_gate           (head_gate),
        .head_alpha          (head_alpha),
        .head_beta           (head_beta),
        .head_miss_limit     (head_miss_limit),
        .head_seed_tolerance (head_seed_tolerance),
        .head_hypotheses     (head_hypotheses),
        .head_beats          (head_beats),
        .head_framing_error  (head_framing_error),
        .head_detected       (head_detected),
        .head_dropped        (head_dropped),
        .head_merges         (head_merges),
        .head_release        (head_release),
        .report_write        (report_write),
        .report_data0        (report_data0),
        .report_data1        (report_data1),
        .report_last         (report_last),
        .report_space        (report_space),
        .event_exposure_done (event_exposure_done),
        .event_track_ended   (event_track_ended),
        .active_tracks       (active_tracks),
        .list0_info          (list0_info),
        .list1_info          (list1_info),
        .store_read_request  (store_read_request),
        .store_read_address  (store_read_address),
        .store_read_data     (store_read_data),
        .store_read_done     (store_read_done)
    );

    // proofs

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] RUN  = 3'd1;

    // judged from the first rising edge of clk in reset on: the start is free, and the bench judges nothing before reset either
    reg checking = 1'b0;
    always @(posedge clk)
        if (!px_rst_n)
            checking <= 1'b1;

    // survivor 3: slot[2].u_velocity_gate with clk inverted at the CLK pin of its cell
    wire        write2 = u_linker.slot[2].write;
    wire        mutant_cell_clk = ~clk;
    reg         mutant_open;
    always @*
        if (!mutant_cell_clk)
            mutant_open = write2 | 1'b0;  // GATE | SCE, with scan_en held at 0
    wire        mutant_gclk = mutant_cell_clk & mutant_open;
    reg  [7:0]  mutant_vx;
    reg  [7:0]  mutant_vy;
    always @(posedge mutant_gclk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            mutant_vx <= 8'd0;
            mutant_vy <= 8'd0;
        end else begin
            mutant_vx <= u_linker.write_vx;
            mutant_vy <= u_linker.write_vy;
        end
    end
    wire [15:0] design_velocity = {u_linker.slot[2].vy, u_linker.slot[2].vx};
    wire [15:0] mutant_velocity = {mutant_vy, mutant_vx};
    wire [15:0] written_velocity = {u_linker.write_vy, u_linker.write_vx};
    // the readers of slot 2's velocity: an update (chosen_vx), the end step (px), the window check (shadow), an end report (view_vx)
    wire        velocity_read = (u_linker.select_advance && u_linker.select_onehot[2]) || (u_linker.state != RUN);

    // survivor 15: the IDLE case match inverted as the select of the load of miss_limit
    wire [3:0]  limit_of_head = (head_miss_limit == 3'd0) ? 4'd1 : {1'b0, head_miss_limit};
    reg  [3:0]  mutant_miss_limit;
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n)
            mutant_miss_limit <= 4'd1;
`ifdef WRONG_HEAD_HELD
        // failing case: an inverted head_held, which the bench tells apart
        else if ((u_linker.state == IDLE) && !head_held)
            mutant_miss_limit <= limit_of_head;
`else
        else if ((u_linker.state != IDLE) && head_held)
            mutant_miss_limit <= limit_of_head;
`endif
    end

    wire [15:0] claimed_active = u_linker.slot_claimed & u_linker.slot_active;

    always @* if (checking) begin
        // survivor 3: the copy differs only from the falling edge of a cycle that writes slot 2's velocity to the rising
        // edge that ends it, and in such a cycle nothing reads that velocity
        velocity_read_equal: assert (mutant_velocity == design_velocity || (!clk && write2 && !velocity_read));
        velocity_copy_written: assert (clk || !write2 || mutant_velocity == written_velocity);
        velocity_copy_latch: assert (clk || mutant_open == write2 || (!write2 && mutant_velocity == design_velocity));
        // survivor 15: the copy differs only in RUN, and only the end step (state STEP) reads the miss limit
        miss_limit_read_equal: assert (mutant_miss_limit == u_linker.miss_limit || u_linker.state == RUN);

        // supporting invariants of the design
        state_known: assert (u_linker.state <= 3'd5);
        stages_in_run: assert (!(u_linker.gate_valid || u_linker.select_valid || u_linker.apply_valid) || u_linker.state == RUN);
        select_claimed: assert (!u_linker.select_valid || (u_linker.select_onehot & ~claimed_active) == 16'd0);
        apply_claimed: assert (!u_linker.apply_valid || (u_linker.apply_onehot & ~claimed_active) == 16'd0);
        select_one_slot: assert ((u_linker.select_onehot & (u_linker.select_onehot - 16'd1)) == 16'd0
                                 && u_linker.select_matched == (u_linker.select_onehot != 16'd0));
        apply_one_slot: assert ((u_linker.apply_onehot & (u_linker.apply_onehot - 16'd1)) == 16'd0
                                && u_linker.apply_matched == (u_linker.apply_onehot != 16'd0));
        claims_apart: assert (!(u_linker.select_valid && u_linker.apply_valid) || (u_linker.select_onehot & u_linker.apply_onehot) == 16'd0);
        held_out_of_idle: assert (u_linker.state == IDLE || head_held);
        limit_of_held_head: assert (u_linker.state == IDLE || u_linker.miss_limit == limit_of_head);
        records_at_most_eight: assert (u_cand_queue.records_held <= 4'd8);
        records_in_ring: assert (u_cand_queue.record_tail == u_cand_queue.record_head + u_cand_queue.records_held[2:0]);
    end

endmodule
