// Formal models of the two kit cells inside the linker, for tests/formal only.

// Integrated clock gate: a latch open while CLK is low, then CLK AND the latch (the kit's Liberty function).
module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);
    reg open_value;
    always @*
        if (!CLK)
            open_value = GATE | SCE;
    assign GCLK = CLK & open_value;
endmodule

// The link store macro: ports only, left undriven, which the script makes free in every step.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);
endmodule
