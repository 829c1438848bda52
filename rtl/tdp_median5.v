module tdp_median5 (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [7:0]       sample,
    input  wire [31:0]      history,
    input  wire             fill,
    output reg signed [8:0] residual
);

    // pairwise order
    wire [39:0] values = {history, sample};
    reg  [9:0]  order;
    integer     a;
    integer     b;
    integer     pair;

    always @(*) begin
        pair = 0;
        for (a = 0; a < 4; a = a + 1) begin
            for (b = a + 1; b < 5; b = b + 1) begin
                order[pair] = values[8*a +: 8] <= values[8*b +: 8];
                pair = pair + 1;
            end
        end
    end

    reg [39:0] values_q;
    reg [9:0]  order_q;
    reg        fill_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            values_q <= 40'd0;
            order_q <= 10'd0;
            fill_q <= 1'b0;
        end else begin
            values_q <= values;
            order_q <= order;
            fill_q <= fill;
        end
    end

    // rank and select
    // equal values rank by position, so exactly one value has rank two
    reg [2:0] rank [0:4];
    reg [7:0] median;
    integer   i;
    integer   j;
    integer   k;

    always @(*) begin
        for (i = 0; i < 5; i = i + 1)
            rank[i] = 3'd0;
        k = 0;
        for (i = 0; i < 4; i = i + 1) begin
            for (j = i + 1; j < 5; j = j + 1) begin
                if (order_q[k])
                    rank[j] = rank[j] + 3'd1;
                else
                    rank[i] = rank[i] + 3'd1;
                k = k + 1;
            end
        end
        median = 8'd0;
        for (i = 0; i < 5; i = i + 1) begin
            if (rank[i] == 3'd2)
                median = median | values_q[8*i +: 8];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            residual <= 9'sd0;
        else if (fill_q)
            residual <= 9'sd0;
        else
            residual <= $signed({1'b0, values_q[7:0]}) - $signed({1'b0, median});
    end

endmodule
