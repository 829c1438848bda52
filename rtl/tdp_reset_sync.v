module tdp_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage0;
    reg stage1;

    // no asynchronous reset here, so the reset asserts and releases on a clock edge
    always @(posedge clk) begin
        stage0 <= reset_in_n;
        stage1 <= stage0;
    end

    assign reset_out_n = test_mode ? reset_in_n : stage1;

endmodule
