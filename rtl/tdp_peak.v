module tdp_peak (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [159:0] filter_value,
    input  wire [7:0]   pixel_valid,
    input  wire [31:0]  earlier_valid,
    input  wire         beat_valid,
    input  wire [8:0]   beat_index,
    input  wire [2:0]   beat_tag,
    input  wire         beat_fill,
    input  wire         beat_end,
    input  wire [159:0] threshold_table,
    output reg          flag_valid,
    output reg  [7:0]   flag_mask,
    output reg  [8:0]   flag_beat,
    output reg  [159:0] flag_value,
    output reg          record_close,
    output reg  [9:0]   record_beats,
    output reg          record_framing_error
);

    // beat information, slot 1 is the previous group
    reg [9:1]   info_valid;
    reg [9:1]   info_end;
    reg [9*9:1] info_index;
    reg         previous_fill;
    reg [2:0]   previous_tag;

    // clock gate
    wire peak_enable;
    wire gated_clk;

    assign peak_enable = (|pixel_valid) | beat_valid | beat_end |
                         (|info_valid) | (|info_end) | flag_valid | record_close;

    tdp_clock_gate u_gate (
        .clk       (clk),
        .enable    (peak_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // stored values and pending flags
    // store slot k holds the pixel k places before the first of the arriving group
    reg signed [19:0] value_store [1:71];
    reg [71:1]        keep_store;

    // comparisons
    // each neighbour pair is compared once, when the later pixel arrives, and one
    // greater-than decides both, since the earlier pixel only needs to be at least as great
    reg signed [19:0] value [0:7];
    reg signed [19:0] threshold [0:7];
    reg [7:0]         fill;
    reg [7:0]         greater_left;
    reg [7:0]         greater_up_left;
    reg [7:0]         greater_up;
    reg [7:0]         greater_up_right;
    reg [7:0]         candidate;
    reg [71:1]        keep_updated;
    integer           j;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            value[j] = filter_value[20*j +: 20];
            if (j == 0) begin
                threshold[j] = threshold_table[20*previous_tag +: 20];
                fill[j] = previous_fill;
            end else begin
                threshold[j] = threshold_table[20*beat_tag +: 20];
                fill[j] = beat_fill;
            end
        end

        for (j = 0; j < 8; j = j + 1) begin
            if (j == 0)
                greater_left[j] = value[j] > value_store[1];
            else
                greater_left[j] = value[j] > value[j-1];
            greater_up_left[j] = value[j] > value_store[65-j];
            greater_up[j] = value[j] > value_store[64-j];
            greater_up_right[j] = value[j] > value_store[63-j];
        end

        // own test against threshold and earlier neighbours
        for (j = 0; j < 8; j = j + 1) begin
            candidate[j] = pixel_valid[j] & ~fill[j] & (value[j] >= threshold[j]) &
                           (~earlier_valid[4*j] | greater_left[j]) &
                           (~earlier_valid[4*j+1] | greater_up_left[j]) &
                           (~earlier_valid[4*j+2] | greater_up[j]) &
                           (~earlier_valid[4*j+3] | greater_up_right[j]);
        end

        // suppression of earlier neighbours
        keep_updated = keep_store;
        for (j = 0; j < 8; j = j + 1) begin
            if (earlier_valid[4*j] & greater_left[j]) begin
                if (j == 0)
                    keep_updated[1] = 1'b0;
                else
                    candidate[j-1] = 1'b0;
            end
            if (earlier_valid[4*j+1] & greater_up_left[j])
                keep_updated[65-j] = 1'b0;
            if (earlier_valid[4*j+2] & greater_up[j])
                keep_updated[64-j] = 1'b0;
            if (earlier_valid[4*j+3] & greater_up_right[j])
                keep_updated[63-j] = 1'b0;
        end
    end

    // shift by one group
    integer k;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 1; k < 72; k = k + 1)
                value_store[k] <= 20'sd0;
            keep_store <= 71'd0;
            info_valid <= 9'd0;
            info_end <= 9'd0;
            info_index <= 81'd0;
            previous_fill <= 1'b0;
            previous_tag <= 3'd0;
        end else begin
            for (k = 1; k < 9; k = k + 1)
                value_store[k] <= value[8-k];
            for (k = 9; k < 72; k = k + 1)
                value_store[k] <= value_store[k-8];
            keep_store <= {keep_updated[63:1], candidate[0], candidate[1], candidate[2], candidate[3],
                           candidate[4], candidate[5], candidate[6], candidate[7]};
            info_valid <= {info_valid[8:1], beat_valid};
            info_end <= {info_end[8:1], beat_end};
            info_index <= {info_index[9*8:1], beat_index};
            previous_fill <= beat_fill;
            previous_tag <= beat_tag;
        end
    end

    // flags of the beat nine groups back
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= 1'b0;
            flag_mask <= 8'd0;
            flag_beat <= 9'd0;
            flag_value <= 160'd0;
            record_close <= 1'b0;
            record_beats <= 10'd0;
            record_framing_error <= 1'b0;
        end else begin
            flag_valid <= info_valid[9];
            flag_beat <= info_index[9*9:9*8+1];
            for (k = 0; k < 8; k = k + 1) begin
                flag_mask[k] <= keep_updated[71-k];
                flag_value[20*k +: 20] <= value_store[71-k];
            end
            record_close <= info_end[9];
            record_beats <= {1'b0, flag_beat} + 10'd1;
            record_framing_error <= flag_beat != 9'd511;
        end
    end

endmodule
