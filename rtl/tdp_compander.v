module tdp_compander (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] pixel,
    output reg  [7:0]  sample
);

    // upper root and remainder
    // the upper four bits are isqrt(x >> 4), because y >= 16j exactly when x >= 16j^2
    reg [3:0] root_high;
    reg [8:0] remainder;
    reg [3:0] root_next;
    reg [4:0] root_square;
    reg [4:0] high_difference;
    integer   i;

    always @(*) begin
        root_next = 4'd0;
        for (i = 1; i < 16; i = i + 1) begin
            if ({24'd0, pixel[11:4]} >= i * i)
                root_next = i[3:0];
        end
        root_square = {1'b0, root_next} * {1'b0, root_next};
        high_difference = pixel[8:4] - root_square;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_high <= 4'd0;
            remainder <= 9'd0;
        end else begin
            root_high <= root_next;
            remainder <= {high_difference, pixel[3:0]};
        end
    end

    // lower root
    // the lower four bits count the l in 1..15 with x - 16j^2 >= 2jl + ceil((l^2 - 6)/16)
    reg [3:0] root_low;
    reg [8:0] step_bound;

    function [3:0] square_offset;
        input integer step;
        begin
            case (step)
                3, 4:    square_offset = 4'd1;
                5, 6:    square_offset = 4'd2;
                7:       square_offset = 4'd3;
                8:       square_offset = 4'd4;
                9:       square_offset = 4'd5;
                10:      square_offset = 4'd6;
                11:      square_offset = 4'd8;
                12:      square_offset = 4'd9;
                13:      square_offset = 4'd11;
                14:      square_offset = 4'd12;
                15:      square_offset = 4'd14;
                default: square_offset = 4'd0;
            endcase
        end
    endfunction

    always @(*) begin
        root_low = 4'd0;
        for (i = 1; i < 16; i = i + 1) begin
            step_bound = {root_high, 1'b0} * i[3:0] + {5'd0, square_offset(i)};
            if (remainder >= step_bound)
                root_low = i[3:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample <= 8'd0;
        else
            sample <= {root_high, root_low};
    end

endmodule
