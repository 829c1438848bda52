module tdp_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_enable_next,
    input  wire [8:0]  read_address_next,
    input  wire        write_enable_next,
    input  wire [8:0]  write_address_next,
    input  wire [3:0]  write_mask_next,
    input  wire [3:0]  forward_near,
    input  wire [3:0]  forward_far,
    input  wire [7:0]  sample,
    output reg  [31:0] history
);

    // macro port registers
    reg        read_enable;
    reg  [8:0] read_address;
    reg        write_enable;
    reg  [8:0] write_address;
    reg  [3:0] write_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_address <= 9'd0;
            write_enable <= 1'b0;
            write_address <= 9'd0;
            write_mask <= 4'd0;
        end else begin
            read_enable <= read_enable_next;
            read_address <= read_address_next;
            write_enable <= write_enable_next;
            write_address <= write_address_next;
            write_mask <= write_mask_next;
        end
    end

    wire [31:0] read_data;

    tdp_sram_512x32 u_sram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_mask    (write_mask),
        .write_address (write_address),
        .write_data    ({4{sample}}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // read capture
    // read_data settles after the falling edge, so this register is placed beside the macro
    reg [31:0] read_word;
    reg [7:0]  sample_near;
    reg [7:0]  sample_far;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 32'd0;
            sample_near <= 8'd0;
            sample_far <= 8'd0;
        end else begin
            read_word <= read_data;
            sample_near <= sample;
            sample_far <= sample_near;
        end
    end

    // write forwarding
    // after exposures of one or two beats the last two writes of a word land too late
    // for its read, so their bytes replace the read data
    integer n;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (forward_near[n])
                history[8*n +: 8] = sample_near;
            else if (forward_far[n])
                history[8*n +: 8] = sample_far;
            else
                history[8*n +: 8] = read_word[8*n +: 8];
        end
    end

endmodule
