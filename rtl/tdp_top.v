module tdp_top #(
    parameter TRACKS = 16
) (
    input  wire        clk,
    input  wire        cfg_clk,
    input  wire        rst_n,
    input  wire        cfg_rst_n,

    input  wire        px_valid,
    input  wire        px_sof,
    input  wire [95:0] px_data,

    output wire        trk_valid,
    input  wire        trk_ready,
    output wire [31:0] trk_data,
    output wire        trk_last,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [11:0] s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [11:0] s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        irq,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // chains are stitched in layout
    wire [7:0] unused_scan_in = scan_in;

    assign scan_out = 8'd0;

    // resets
    wire px_rst_n;
    wire cfg_rst_sync_n;

    tdp_reset_sync u_px_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (px_rst_n)
    );

    tdp_reset_sync u_cfg_reset (
        .clk         (cfg_clk),
        .reset_in_n  (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (cfg_rst_sync_n)
    );

    // committed set from the register domain
    wire [7:0]  committed_coef_c;
    wire [7:0]  committed_coef_e;
    wire [7:0]  committed_coef_k;
    wire [19:0] committed_threshold;
    wire [7:0]  committed_gate;
    wire [1:0]  committed_alpha;
    wire [2:0]  committed_beta;
    wire [2:0]  committed_miss_limit;
    wire [1:0]  committed_seed_tolerance;
    wire [31:0] committed_hypotheses;
    wire [3:0]  committed_generation;

    // input register
    // the set is copied and the lane read addresses are loaded on the edge that
    // registers the px_sof beat
    wire       pin_start = px_valid & px_sof;
    reg        in_valid;
    reg        in_sof;
    reg [95:0] in_data;
    reg [8:0]  in_index;
    wire [8:0] next_index = pin_start ? 9'd0 : in_index + 9'd1;

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            in_valid <= 1'b0;
            in_sof <= 1'b0;
            in_data <= 96'd0;
            in_index <= 9'd0;
        end else begin
            in_valid <= px_valid;
            in_sof <= px_sof;
            in_data <= px_data;
            in_index <= next_index;
        end
    end

    reg [7:0]  set_coef_c;
    reg [7:0]  set_coef_e;
    reg [7:0]  set_coef_k;
    reg [19:0] set_threshold;
    reg [7:0]  set_gate;
    reg [1:0]  set_alpha;
    reg [2:0]  set_beta;
    reg [2:0]  set_miss_limit;
    reg [1:0]  set_seed_tolerance;
    reg [31:0] set_hypotheses;
    reg [3:0]  set_generation;

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            set_coef_c <= 8'd0;
            set_coef_e <= 8'd0;
            set_coef_k <= 8'd0;
            set_threshold <= 20'd0;
            set_gate <= 8'd0;
            set_alpha <= 2'd0;
            set_beta <= 3'd0;
            set_miss_limit <= 3'd0;
            set_seed_tolerance <= 2'd0;
            set_hypotheses <= 32'd0;
            set_generation <= 4'd0;
        end else if (pin_start) begin
            set_coef_c <= committed_coef_c;
            set_coef_e <= committed_coef_e;
            set_coef_k <= committed_coef_k;
            set_threshold <= committed_threshold;
            set_gate <= committed_gate;
            set_alpha <= committed_alpha;
            set_beta <= committed_beta;
            set_miss_limit <= committed_miss_limit;
            set_seed_tolerance <= committed_seed_tolerance;
            set_hypotheses <= committed_hypotheses;
            set_generation <= committed_generation;
        end
    end

    // framing
    reg        in_exposure;
    reg        full_end_q;
    reg        exposure_seen;
    reg [15:0] exposure_number;
    reg        exposure_fill;
    reg        fill_mode;

    wire        start = in_valid & in_sof;
    wire        link = in_valid & ~in_sof & in_exposure;
    wire        beat_valid = start | link;
    wire        early_end = in_exposure & (~in_valid | in_sof);
    wire        full_end = link & (in_index == 9'd511);
    wire        beat_end = early_end | full_end_q;
    wire [15:0] beat_number = !start ? exposure_number :
                              exposure_seen ? exposure_number + 16'd1 : 16'd0;
    wire        beat_fill = start ? fill_mode : exposure_fill;
    wire [3:0]  beat_mask = beat_fill ? 4'b1111 : 4'b0001 << beat_number[1:0];

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            in_exposure <= 1'b0;
            full_end_q <= 1'b0;
            exposure_seen <= 1'b0;
            exposure_number <= 16'd0;
            exposure_fill <= 1'b0;
            fill_mode <= 1'b1;
        end else begin
            in_exposure <= beat_valid & (in_index != 9'd511);
            full_end_q <= full_end;
            if (start) begin
                exposure_seen <= 1'b1;
                exposure_number <= beat_number;
                exposure_fill <= fill_mode;
            end
            if (full_end)
                fill_mode <= 1'b0;
        end
    end

    // filter and threshold sets
    // an entry is taken only when an exposure brings values that differ from the
    // newest, so an entry stays far longer than any beat that uses it
    reg [2:0]   newest_tag;
    integer     entry;
    genvar      table_entry;
    reg [191:0] coefficient_table;
    reg [159:0] threshold_table;

    reg  [23:0] newest_coefficients;
    reg  [19:0] newest_threshold;
    wire [23:0] set_coefficients = {set_coef_k, set_coef_e, set_coef_c};
    wire        set_differs = (set_coefficients != newest_coefficients) |
                              (set_threshold != newest_threshold);
    wire        set_changed = start & set_differs;
    wire [2:0]  beat_tag = set_changed ? newest_tag + 3'd1 : newest_tag;

    always @(*) begin
        newest_coefficients = 24'd0;
        newest_threshold = 20'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (newest_tag == entry[2:0]) begin
                newest_coefficients = coefficient_table[24*entry +: 24];
                newest_threshold = threshold_table[20*entry +: 20];
            end
        end
    end

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n)
            newest_tag <= 3'd0;
        else if (set_changed)
            newest_tag <= beat_tag;
    end

    // constant indices only, because a variable part-select write is read back as a
    // negative-base select by some tools and then simulated as a shift
    generate
        for (table_entry = 0; table_entry < 8; table_entry = table_entry + 1) begin : g_set_entry
            always @(posedge clk or negedge px_rst_n) begin
                if (!px_rst_n) begin
                    coefficient_table[24*table_entry +: 24] <= 24'd0;
                    threshold_table[20*table_entry +: 20] <= 20'd0;
                end else if (set_changed && (beat_tag == table_entry)) begin
                    coefficient_table[24*table_entry +: 24] <= set_coefficients;
                    threshold_table[20*table_entry +: 20] <= set_threshold;
                end
            end
        end
    endgenerate

    // beat pipeline to the filter
    reg [6:2]   slot_valid;
    reg [6:2]   slot_link;
    reg [6:2]   slot_fill;
    reg [6:2]   slot_end;
    reg [9*5-1:0] slot_index;
    reg [3*5-1:0] slot_tag;
    reg [3:0]   slot_mask_2;
    reg [3:0]   slot_mask_3;
    reg [3:0]   slot_mask_4;

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            slot_valid <= 5'd0;
            slot_link <= 5'd0;
            slot_fill <= 5'd0;
            slot_end <= 5'd0;
            slot_index <= 45'd0;
            slot_tag <= 15'd0;
            slot_mask_2 <= 4'd0;
            slot_mask_3 <= 4'd0;
            slot_mask_4 <= 4'd0;
        end else begin
            slot_valid <= {slot_valid[5:2], beat_valid};
            slot_link <= {slot_link[5:2], link};
            slot_fill <= {slot_fill[5:2], beat_fill};
            slot_end <= {slot_end[5:2], beat_end};
            slot_index <= {slot_index[9*4-1:0], in_index};
            slot_tag <= {slot_tag[3*4-1:0], beat_tag};
            slot_mask_2 <= beat_mask;
            slot_mask_3 <= slot_mask_2;
            slot_mask_4 <= slot_mask_3;
        end
    end

    wire [8:0] index_2 = slot_index[0 +: 9];
    wire [8:0] index_3 = slot_index[9 +: 9];
    wire [8:0] index_4 = slot_index[18 +: 9];

    // history write forwarding
    reg [3:0] forward_near;
    reg [3:0] forward_far;

    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            forward_near <= 4'd0;
            forward_far <= 4'd0;
        end else begin
            forward_near <= (slot_valid[2] & slot_valid[3] & (index_2 == index_3)) ? slot_mask_3 : 4'd0;
            forward_far <= (slot_valid[2] & slot_valid[4] & (index_2 == index_4)) ? slot_mask_4 : 4'd0;
        end
    end

    // lanes
    wire [71:0] residuals;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            tdp_lane u_lane (
                .clk                (clk),
                .rst_n              (px_rst_n),
                .pixel              (in_data[12*lane +: 12]),
                .read_enable_next   (px_valid),
                .read_address_next  (next_index),
                .write_enable_next  (slot_valid[2]),
                .write_address_next (index_2),
                .write_mask_next    (slot_mask_2),
                .forward_near       (forward_near),
                .forward_far        (forward_far),
                .fill               (slot_fill[3]),
                .residual           (residuals[9*lane +: 9])
            );
        end
    endgenerate

    // matched filter
    wire [159:0] filter_value;
    wire [7:0]   pixel_valid;
    wire [31:0]  earlier_valid;
    wire         group_valid;
    wire [8:0]   group_index;
    wire [2:0]   group_tag;
    wire         group_fill;
    wire         group_end;

    tdp_filter u_filter (
        .clk               (clk),
        .rst_n             (px_rst_n),
        .scan_en           (scan_en),
        .residuals         (residuals),
        .slot_valid        (slot_valid[6]),
        .slot_link         (slot_link[6]),
        .slot_index        (slot_index[9*4 +: 9]),
        .slot_tag          (slot_tag[3*4 +: 3]),
        .slot_fill         (slot_fill[6]),
        .slot_end          (slot_end[6]),
        .coefficient_table (coefficient_table),
        .filter_value      (filter_value),
        .pixel_valid       (pixel_valid),
        .earlier_valid     (earlier_valid),
        .beat_valid        (group_valid),
        .beat_index        (group_index),
        .beat_tag          (group_tag),
        .beat_fill         (group_fill),
        .beat_end          (group_end)
    );

    // peak detector
    wire         flag_valid;
    wire [7:0]   flag_mask;
    wire [8:0]   flag_beat;
    wire [159:0] flag_value;
    wire         record_close;
    wire [9:0]   record_beats;
    wire         record_framing_error;

    tdp_peak u_peak (
        .clk                  (clk),
        .rst_n                (px_rst_n),
        .scan_en              (scan_en),
        .filter_value         (filter_value),
        .pixel_valid          (pixel_valid),
        .earlier_valid        (earlier_valid),
        .beat_valid           (group_valid),
        .beat_index           (group_index),
        .beat_tag             (group_tag),
        .beat_fill            (group_fill),
        .beat_end             (group_end),
        .threshold_table      (threshold_table),
        .flag_valid           (flag_valid),
        .flag_mask            (flag_mask),
        .flag_beat            (flag_beat),
        .flag_value           (flag_value),
        .record_close         (record_close),
        .record_beats         (record_beats),
        .record_framing_error (record_framing_error)
    );

    // candidate queue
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
        .record_open           (start),
        .record_number         (beat_number),
        .record_fill           (fill_mode),
        .record_generation     (set_generation),
        .record_gate           (set_gate),
        .record_alpha          (set_alpha),
        .record_beta           (set_beta),
        .record_miss_limit     (set_miss_limit),
        .record_seed_tolerance (set_seed_tolerance),
        .record_hypotheses     (set_hypotheses),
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

    // track linker
    wire [1:0]  report_write;
    wire [31:0] report_data0;
    wire [31:0] report_data1;
    wire [1:0]  report_last;
    wire [5:0]  report_space;
    wire        event_exposure_done;
    wire        event_track_ended;
    wire [6:0]  active_tracks;
    wire [31:0] list0_info;
    wire [31:0] list1_info;
    wire        store_read_request;
    wire [8:0]  store_read_address;
    wire [31:0] store_read_data;
    wire        store_read_done;

    tdp_linker #(
        .TRACKS (TRACKS)
    ) u_linker (
        .clk                 (clk),
        .px_rst_n            (px_rst_n),
        .scan_en             (scan_en),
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

    // report stream
    tdp_report u_report (
        .clk          (clk),
        .px_rst_n     (px_rst_n),
        .report_write (report_write),
        .report_data0 (report_data0),
        .report_data1 (report_data1),
        .report_last  (report_last),
        .report_space (report_space),
        .trk_valid    (trk_valid),
        .trk_ready    (trk_ready),
        .trk_data     (trk_data),
        .trk_last     (trk_last)
    );

    // registers
    tdp_regs #(
        .TRACKS (TRACKS)
    ) u_regs (
        .clk                      (clk),
        .px_rst_n                 (px_rst_n),
        .cfg_clk                  (cfg_clk),
        .cfg_rst_sync_n           (cfg_rst_sync_n),
        .scan_en                  (scan_en),
        .s_axil_awvalid           (s_axil_awvalid),
        .s_axil_awready           (s_axil_awready),
        .s_axil_awaddr            (s_axil_awaddr),
        .s_axil_awprot            (s_axil_awprot),
        .s_axil_wvalid            (s_axil_wvalid),
        .s_axil_wready            (s_axil_wready),
        .s_axil_wdata             (s_axil_wdata),
        .s_axil_wstrb             (s_axil_wstrb),
        .s_axil_bvalid            (s_axil_bvalid),
        .s_axil_bready            (s_axil_bready),
        .s_axil_bresp             (s_axil_bresp),
        .s_axil_arvalid           (s_axil_arvalid),
        .s_axil_arready           (s_axil_arready),
        .s_axil_araddr            (s_axil_araddr),
        .s_axil_arprot            (s_axil_arprot),
        .s_axil_rvalid            (s_axil_rvalid),
        .s_axil_rready            (s_axil_rready),
        .s_axil_rdata             (s_axil_rdata),
        .s_axil_rresp             (s_axil_rresp),
        .irq                      (irq),
        .committed_coef_c         (committed_coef_c),
        .committed_coef_e         (committed_coef_e),
        .committed_coef_k         (committed_coef_k),
        .committed_threshold      (committed_threshold),
        .committed_gate           (committed_gate),
        .committed_alpha          (committed_alpha),
        .committed_beta           (committed_beta),
        .committed_miss_limit     (committed_miss_limit),
        .committed_seed_tolerance (committed_seed_tolerance),
        .committed_hypotheses     (committed_hypotheses),
        .committed_generation     (committed_generation),
        .event_exposure_start     (start),
        .event_framing_error      (early_end),
        .event_candidates         (event_candidates),
        .event_dropped            (event_dropped),
        .event_exposure_done      (event_exposure_done),
        .event_track_ended        (event_track_ended),
        .event_merged             (event_merged),
        .event_ends_lost          (event_ends_lost),
        .active_tracks            (active_tracks),
        .list0_info               (list0_info),
        .list1_info               (list1_info),
        .store_read_request       (store_read_request),
        .store_read_address       (store_read_address),
        .store_read_data          (store_read_data),
        .store_read_done          (store_read_done)
    );

endmodule
