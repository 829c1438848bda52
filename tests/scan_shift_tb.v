`timescale 1ns/1ps

module scan_shift_tb;

    parameter PERIOD = 40.0;
    parameter TAIL = 512;

    reg        shift_clock;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    wire        trk_valid;
    wire [31:0] trk_data;
    wire        trk_last;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire        s_axil_bvalid;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_arready;
    wire        s_axil_rvalid;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        irq;

    // both domains shift on the tester clock, with the resets released
    tdp_top dut (
        .clk            (shift_clock),
        .cfg_clk        (shift_clock),
        .rst_n          (1'b1),
        .cfg_rst_n      (1'b1),
        .px_valid       (1'b0),
        .px_sof         (1'b0),
        .px_data        (96'd0),
        .trk_valid      (trk_valid),
        .trk_ready      (1'b0),
        .trk_data       (trk_data),
        .trk_last       (trk_last),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (12'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (12'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    function [15:0] advance;
        input [15:0] state;
        begin
            advance = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        end
    endfunction

    integer chains;
    integer length [0:7];
    reg [15:0] source [0:7];
    reg [15:0] expected [0:7];
    integer known_from [0:7];
    integer checked [0:7];
    integer mismatches [0:7];
    integer longest;
    integer cycle;
    integer c;
    integer failures;
    reg found;

    initial begin
        shift_clock = 1'b0;
        scan_in = 8'd0;
        failures = 0;

        // chain lengths from the scan order
        found = $value$plusargs("chains=%d", chains);
        if (!found || chains != 8) begin
            $display("SCAN SHIFT FAIL: expected +chains=8");
            $finish;
        end
        found = 1'b1;
        found = found & $value$plusargs("length0=%d", length[0]);
        found = found & $value$plusargs("length1=%d", length[1]);
        found = found & $value$plusargs("length2=%d", length[2]);
        found = found & $value$plusargs("length3=%d", length[3]);
        found = found & $value$plusargs("length4=%d", length[4]);
        found = found & $value$plusargs("length5=%d", length[5]);
        found = found & $value$plusargs("length6=%d", length[6]);
        found = found & $value$plusargs("length7=%d", length[7]);
        if (!found) begin
            $display("SCAN SHIFT FAIL: a chain length is missing");
            $finish;
        end

        // one sequence a chain, from a seed of its own
        longest = 0;
        for (c = 0; c < 8; c = c + 1) begin
            source[c] = 16'hace1 ^ (16'h1021 * (c + 1));
            expected[c] = source[c];
            known_from[c] = -1;
            checked[c] = 0;
            mismatches[c] = 0;
            if (length[c] > longest)
                longest = length[c];
        end

        // strobe at the start of each cycle, then drive, then the rising edge
        for (cycle = 0; cycle < longest + TAIL; cycle = cycle + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                if (known_from[c] < 0 && (scan_out[c] === 1'b0 || scan_out[c] === 1'b1))
                    known_from[c] = cycle;
                if (cycle >= length[c]) begin
                    checked[c] = checked[c] + 1;
                    if (scan_out[c] !== expected[c][15]) begin
                        mismatches[c] = mismatches[c] + 1;
                        if (mismatches[c] <= 4)
                            $display("scan_out[%0d] is %b at cycle %0d, expected %b", c, scan_out[c], cycle, expected[c][15]);
                    end
                    expected[c] = advance(expected[c]);
                end
                scan_in[c] = source[c][15];
                source[c] = advance(source[c]);
            end
            #(PERIOD / 2) shift_clock = 1'b1;
            #(PERIOD / 2) shift_clock = 1'b0;
        end

        // verdict by chain
        for (c = 0; c < 8; c = c + 1) begin
            $display("chain %0d: length %0d, scan_out known from cycle %0d, %0d bits checked, %0d mismatches",
                     c, length[c], known_from[c], checked[c], mismatches[c]);
            if (mismatches[c] != 0 || checked[c] < TAIL) begin
                failures = failures + 1;
            end else if (known_from[c] != length[c]) begin
                $display("scan_out[%0d] was known before the chain's %0d flops had shifted", c, length[c]);
                failures = failures + 1;
            end
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", chains, longest + TAIL);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, chains);
        $finish;
    end

endmodule
