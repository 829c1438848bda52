module tdp_lane (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [11:0]      pixel,
    input  wire             read_enable_next,
    input  wire [8:0]       read_address_next,
    input  wire             write_enable_next,
    input  wire [8:0]       write_address_next,
    input  wire [3:0]       write_mask_next,
    input  wire [3:0]       forward_near,
    input  wire [3:0]       forward_far,
    input  wire             fill,
    output reg signed [8:0] residual
);

    wire [7:0]  sample;
    wire [31:0] history;
    wire signed [8:0] sorted_residual;

    tdp_compander u_compander (
        .clk    (clk),
        .rst_n  (rst_n),
        .pixel  (pixel),
        .sample (sample)
    );

    tdp_history u_history (
        .clk                (clk),
        .rst_n              (rst_n),
        .read_enable_next   (read_enable_next),
        .read_address_next  (read_address_next),
        .write_enable_next  (write_enable_next),
        .write_address_next (write_address_next),
        .write_mask_next    (write_mask_next),
        .forward_near       (forward_near),
        .forward_far        (forward_far),
        .sample             (sample),
        .history            (history)
    );

    tdp_median5 u_median (
        .clk      (clk),
        .rst_n    (rst_n),
        .sample   (sample),
        .history  (history),
        .fill     (fill),
        .residual (sorted_residual)
    );

    // transport
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            residual <= 9'sd0;
        else
            residual <= sorted_residual;
    end

endmodule
