module tdp_filter (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [71:0]         residuals,
    input  wire                slot_valid,
    input  wire                slot_link,
    input  wire [8:0]          slot_index,
    input  wire [2:0]          slot_tag,
    input  wire                slot_fill,
    input  wire                slot_end,
    input  wire [191:0]        coefficient_table,
    output reg  [159:0]        filter_value,
    output reg  [7:0]          pixel_valid,
    output reg  [31:0]         earlier_valid,
    output reg                 beat_valid,
    output reg  [8:0]          beat_index,
    output reg  [2:0]          beat_tag,
    output reg                 beat_fill,
    output reg                 beat_end
);

    // input registers
    // the second stage only delays, to make the flag latency exactly 30 cycles
    reg [71:0] entry_residuals;
    reg        entry_valid;
    reg        entry_link;
    reg [8:0]  entry_index;
    reg [2:0]  entry_tag;
    reg        entry_fill;
    reg        entry_end;
    reg [71:0] residuals_q;
    reg        valid_q;
    reg        link_q;
    reg [8:0]  index_q;
    reg [2:0]  tag_q;
    reg        fill_q;
    reg        end_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_residuals <= 72'd0;
            entry_valid <= 1'b0;
            entry_link <= 1'b0;
            entry_index <= 9'd0;
            entry_tag <= 3'd0;
            entry_fill <= 1'b0;
            entry_end <= 1'b0;
            residuals_q <= 72'd0;
            valid_q <= 1'b0;
            link_q <= 1'b0;
            index_q <= 9'd0;
            tag_q <= 3'd0;
            fill_q <= 1'b0;
            end_q <= 1'b0;
        end else begin
            entry_residuals <= residuals;
            entry_valid <= slot_valid;
            entry_link <= slot_link;
            entry_index <= slot_index;
            entry_tag <= slot_tag;
            entry_fill <= slot_fill;
            entry_end <= slot_end;
            residuals_q <= entry_residuals;
            valid_q <= entry_valid;
            link_q <= entry_link;
            index_q <= entry_index;
            tag_q <= entry_tag;
            fill_q <= entry_fill;
            end_q <= entry_end;
        end
    end

    // clock gate
    reg  [17:0] row_valid;
    reg  [8:0]  row_end;
    reg  [7:0]  gather_pixel_valid;
    reg         gather_active;
    reg  [7:0]  product_pixel_valid;
    reg         product_active;
    wire        filter_enable;
    wire        gated_clk;

    assign filter_enable = valid_q | end_q | (|row_valid) | (|row_end) |
                           (|gather_pixel_valid) | gather_active |
                           (|product_pixel_valid) | product_active |
                           (|pixel_valid) | beat_valid | beat_end;

    tdp_clock_gate u_gate (
        .clk       (clk),
        .enable    (filter_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // row buffer, slot 0 newest
    reg [72*18-1:0] row_residual;
    reg [16:0]      row_link;
    reg [9*9-1:0]   row_index;
    reg [2:0]       row_column_a;
    reg [3*10-1:0]  row_tag;
    reg [8:0]       row_fill;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_residual <= {72*18{1'b0}};
            row_valid <= 18'd0;
            row_link <= 17'd0;
            row_index <= {9*9{1'b0}};
            row_column_a <= 3'd0;
            row_tag <= {3*10{1'b0}};
            row_fill <= 9'd0;
            row_end <= 9'd0;
        end else begin
            row_residual <= {row_residual[72*17-1:0], residuals_q};
            row_valid <= {row_valid[16:0], valid_q};
            row_link <= {row_link[15:0], link_q};
            row_index <= {row_index[9*8-1:0], index_q};
            row_column_a <= row_index[9*8 +: 3];
            row_tag <= {row_tag[3*9-1:0], tag_q};
            row_fill <= {row_fill[7:0], fill_q};
            row_end <= {row_end[7:0], end_q};
        end
    end

    function signed [8:0] residual_at;
        input [72*18-1:0] rows;
        input integer     slot;
        input integer     lane;
        begin
            residual_at = rows[72*slot + 9*lane +: 9];
        end
    endfunction

    function signed [10:0] widen;
        input signed [8:0] value;
        begin
            widen = {{2{value[8]}}, value};
        end
    endfunction

    function signed [8:0] masked;
        input signed [8:0] value;
        input              keep;
        begin
            masked = keep ? value : 9'sd0;
        end
    endfunction

    // neighbour validity
    // a neighbour is of the same exposure when every slot between it and the centre
    // continues the one before, which also cuts the window at rows 0 and 63
    wire [8:0] index_b = row_index[9*8 +: 9];
    wire       valid_b = row_valid[8];
    wire       valid_a = row_valid[9];
    wire       column_left_b = index_b[2:0] != 3'd0;
    wire       column_right_a = row_column_a != 3'd7;

    wire up_b = valid_b & (&row_link[15:8]);
    wire down_b = valid_b & (&row_link[7:0]);
    wire left_b = valid_b & row_link[8] & column_left_b;
    wire up_left_b = valid_b & (&row_link[16:8]) & column_left_b;
    wire down_left_b = valid_b & (&row_link[7:1]) & column_left_b;

    wire up_a = valid_a & (&row_link[16:9]);
    wire up_right_a = valid_a & (&row_link[15:9]) & column_right_a;
    wire right_a = valid_a & row_link[8] & column_right_a;
    wire down_a = valid_a & (&row_link[8:1]);
    wire down_right_a = valid_a & (&row_link[8:0]) & column_right_a;

    // gather
    // pixel 0 of a group is lane 7 of slot 9 and pixel j is lane j-1 of slot 8, so lane 7
    // reaches lane 0 of the next beat without another cycle of wait
    // earlier holds {up right, up, up left, left} of each pixel for the peak detector
    reg signed [8:0]  centre [0:7];
    reg signed [10:0] edge_sum [0:7];
    reg signed [10:0] corner_sum [0:7];
    reg [31:0]        earlier;
    reg signed [8:0]  left;
    reg signed [8:0]  right;
    reg signed [8:0]  up;
    reg signed [8:0]  down;
    reg signed [8:0]  up_left;
    reg signed [8:0]  up_right;
    reg signed [8:0]  down_left;
    reg signed [8:0]  down_right;
    integer           j;
    integer           lane;

    always @(*) begin
        centre[0] = residual_at(row_residual, 9, 7);
        left = residual_at(row_residual, 9, 6);
        right = masked(residual_at(row_residual, 8, 0), right_a);
        up = masked(residual_at(row_residual, 17, 7), up_a);
        down = masked(residual_at(row_residual, 1, 7), down_a);
        up_left = masked(residual_at(row_residual, 17, 6), up_a);
        up_right = masked(residual_at(row_residual, 16, 0), up_right_a);
        down_left = masked(residual_at(row_residual, 1, 6), down_a);
        down_right = masked(residual_at(row_residual, 0, 0), down_right_a);
        edge_sum[0] = widen(left) + widen(right) + widen(up) + widen(down);
        corner_sum[0] = widen(up_left) + widen(up_right) + widen(down_left) + widen(down_right);
        earlier[3:0] = {up_right_a, up_a, up_a, valid_a};

        for (j = 1; j < 8; j = j + 1) begin
            lane = j - 1;
            centre[j] = residual_at(row_residual, 8, lane);
            right = residual_at(row_residual, 8, lane + 1);
            up = masked(residual_at(row_residual, 16, lane), up_b);
            down = masked(residual_at(row_residual, 0, lane), down_b);
            up_right = masked(residual_at(row_residual, 16, lane + 1), up_b);
            down_right = masked(residual_at(row_residual, 0, lane + 1), down_b);
            if (lane == 0) begin
                left = masked(residual_at(row_residual, 9, 7), left_b);
                up_left = masked(residual_at(row_residual, 17, 7), up_left_b);
                down_left = masked(residual_at(row_residual, 1, 7), down_left_b);
                earlier[4*j +: 4] = {up_b, up_b, up_left_b, left_b};
            end else begin
                left = residual_at(row_residual, 8, lane - 1);
                up_left = masked(residual_at(row_residual, 16, lane - 1), up_b);
                down_left = masked(residual_at(row_residual, 0, lane - 1), down_b);
                earlier[4*j +: 4] = {up_b, up_b, up_b, valid_b};
            end
            edge_sum[j] = widen(left) + widen(right) + widen(up) + widen(down);
            corner_sum[j] = widen(up_left) + widen(up_right) + widen(down_left) + widen(down_right);
        end
    end

    // gather register
    reg signed [8:0]  gather_centre [0:7];
    reg signed [10:0] gather_edge [0:7];
    reg signed [10:0] gather_corner [0:7];
    reg [31:0]        gather_earlier;
    reg [23:0]        gather_coefficient_a;
    reg [23:0]        gather_coefficient_b;
    reg [8:0]         gather_index;
    reg [2:0]         gather_tag;
    reg               gather_fill;
    reg               gather_end;
    integer           p;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 8; p = p + 1) begin
                gather_centre[p] <= 9'sd0;
                gather_edge[p] <= 11'sd0;
                gather_corner[p] <= 11'sd0;
            end
            gather_earlier <= 32'd0;
            gather_pixel_valid <= 8'd0;
            gather_coefficient_a <= 24'd0;
            gather_coefficient_b <= 24'd0;
            gather_active <= 1'b0;
            gather_index <= 9'd0;
            gather_tag <= 3'd0;
            gather_fill <= 1'b0;
            gather_end <= 1'b0;
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                gather_centre[p] <= centre[p];
                gather_edge[p] <= edge_sum[p];
                gather_corner[p] <= corner_sum[p];
            end
            gather_earlier <= earlier;
            gather_pixel_valid <= {{7{valid_b}}, valid_a};
            gather_coefficient_a <= coefficient_table[24*row_tag[3*9 +: 3] +: 24];
            gather_coefficient_b <= coefficient_table[24*row_tag[3*8 +: 3] +: 24];
            gather_active <= valid_b;
            gather_index <= index_b;
            gather_tag <= row_tag[3*8 +: 3];
            gather_fill <= row_fill[8];
            gather_end <= row_end[8];
        end
    end

    // centre and edge products
    reg signed [19:0] product_partial [0:7];
    reg signed [10:0] product_corner [0:7];
    reg signed [7:0]  product_k_a;
    reg signed [7:0]  product_k_b;
    reg [31:0]        product_earlier;
    reg [8:0]         product_index;
    reg [2:0]         product_tag;
    reg               product_fill;
    reg               product_end;
    reg signed [7:0]  coefficient_c;
    reg signed [7:0]  coefficient_e;
    reg signed [19:0] partial [0:7];

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (p == 0) begin
                coefficient_c = gather_coefficient_a[7:0];
                coefficient_e = gather_coefficient_a[15:8];
            end else begin
                coefficient_c = gather_coefficient_b[7:0];
                coefficient_e = gather_coefficient_b[15:8];
            end
            partial[p] = coefficient_c * gather_centre[p] + coefficient_e * gather_edge[p];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 8; p = p + 1) begin
                product_partial[p] <= 20'sd0;
                product_corner[p] <= 11'sd0;
            end
            product_k_a <= 8'sd0;
            product_k_b <= 8'sd0;
            product_earlier <= 32'd0;
            product_pixel_valid <= 8'd0;
            product_active <= 1'b0;
            product_index <= 9'd0;
            product_tag <= 3'd0;
            product_fill <= 1'b0;
            product_end <= 1'b0;
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                product_partial[p] <= partial[p];
                product_corner[p] <= gather_corner[p];
            end
            product_k_a <= gather_coefficient_a[23:16];
            product_k_b <= gather_coefficient_b[23:16];
            product_earlier <= gather_earlier;
            product_pixel_valid <= gather_pixel_valid;
            product_active <= gather_active;
            product_index <= gather_index;
            product_tag <= gather_tag;
            product_fill <= gather_fill;
            product_end <= gather_end;
        end
    end

    // corner product and sum
    reg signed [19:0] total [0:7];

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (p == 0)
                total[p] = product_partial[p] + product_k_a * product_corner[p];
            else
                total[p] = product_partial[p] + product_k_b * product_corner[p];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_value <= 160'd0;
            pixel_valid <= 8'd0;
            earlier_valid <= 32'd0;
            beat_valid <= 1'b0;
            beat_index <= 9'd0;
            beat_tag <= 3'd0;
            beat_fill <= 1'b0;
            beat_end <= 1'b0;
        end else begin
            for (p = 0; p < 8; p = p + 1)
                filter_value[20*p +: 20] <= total[p];
            pixel_valid <= product_pixel_valid;
            earlier_valid <= product_earlier;
            beat_valid <= product_active;
            beat_index <= product_index;
            beat_tag <= product_tag;
            beat_fill <= product_fill;
            beat_end <= product_end;
        end
    end

endmodule
