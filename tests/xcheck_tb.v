`timescale 1ns/1ps

module xcheck_tb;

    parameter CLK_PERIOD = 12.5;
    parameter CONTROLS = 11;

    reg         clk;
    reg         cfg_clk;
    reg         rst_n;
    reg         cfg_rst_n;

    reg         px_valid;
    reg         px_sof;
    reg  [95:0] px_data;

    wire        trk_valid;
    reg         trk_ready;
    wire [31:0] trk_data;
    wire        trk_last;

    reg         s_axil_awvalid;
    wire        s_axil_awready;
    reg  [11:0] s_axil_awaddr;
    reg         s_axil_wvalid;
    wire        s_axil_wready;
    reg  [31:0] s_axil_wdata;
    reg  [3:0]  s_axil_wstrb;
    wire        s_axil_bvalid;
    reg         s_axil_bready;
    wire [1:0]  s_axil_bresp;
    reg         s_axil_arvalid;
    wire        s_axil_arready;
    reg  [11:0] s_axil_araddr;
    wire        s_axil_rvalid;
    reg         s_axil_rready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        irq;

    wire [7:0]  scan_out;

    tdp_top dut (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .px_valid       (px_valid),
        .px_sof         (px_sof),
        .px_data        (px_data),
        .trk_valid      (trk_valid),
        .trk_ready      (trk_ready),
        .trk_data       (trk_data),
        .trk_last       (trk_last),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (3'd0),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (3'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // clocks
    // both edges are set in one process, so that every cfg_clk rise meets a clk rise in the same step
    initial begin
        clk = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(CLK_PERIOD / 2) clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(CLK_PERIOD / 2) clk = 1'b0;
        end
    end

    // control outputs, sampled just ahead of each clk rise
    reg [8*16-1:0] control_name [0:CONTROLS-1];
    integer unknown_cycles [0:CONTROLS-1];
    integer first_unknown [0:CONTROLS-1];
    reg [CONTROLS-1:0] unknown;
    reg checking;
    integer cycle;
    integer checked_cycles;
    integer i;
    integer k;

    initial begin
        control_name[0] = "trk_valid";
        control_name[1] = "trk_last";
        control_name[2] = "irq";
        control_name[3] = "s_axil_awready";
        control_name[4] = "s_axil_wready";
        control_name[5] = "s_axil_bvalid";
        control_name[6] = "s_axil_arready";
        control_name[7] = "s_axil_rvalid";
        control_name[8] = "s_axil_bresp";
        control_name[9] = "s_axil_rresp";
        control_name[10] = "trk_data";
        for (i = 0; i < CONTROLS; i = i + 1) begin
            unknown_cycles[i] = 0;
            first_unknown[i] = -1;
        end
        checking = 1'b0;
        cycle = 0;
        checked_cycles = 0;
    end

    function known;
        input [31:0] value;
        begin
            known = ^value !== 1'bx;
        end
    endfunction

    // responses and report words are judged only while their valid is high
    always @(negedge clk) begin
        #(CLK_PERIOD / 2 - 0.5);
        cycle = cycle + 1;
        if (checking) begin
            checked_cycles = checked_cycles + 1;
            unknown[0] = !known(trk_valid);
            unknown[1] = !known(trk_last);
            unknown[2] = !known(irq);
            unknown[3] = !known(s_axil_awready);
            unknown[4] = !known(s_axil_wready);
            unknown[5] = !known(s_axil_bvalid);
            unknown[6] = !known(s_axil_arready);
            unknown[7] = !known(s_axil_rvalid);
            unknown[8] = s_axil_bvalid === 1'b1 && !known(s_axil_bresp);
            unknown[9] = s_axil_rvalid === 1'b1 && !known(s_axil_rresp);
            unknown[10] = trk_valid === 1'b1 && !known(trk_data);
            for (k = 0; k < CONTROLS; k = k + 1) begin
                if (unknown[k]) begin
                    if (unknown_cycles[k] < 3)
                        $display("%0s unknown at cycle %0d", control_name[k], cycle);
                    if (first_unknown[k] < 0)
                        first_unknown[k] = cycle;
                    unknown_cycles[k] = unknown_cycles[k] + 1;
                end
            end
        end
    end

    // configuration port
    // handshakes are sampled at the edge and the signals dropped half a cycle later, clear of the slave's own sampling
    integer timeouts;
    integer wait_cycles;
    reg [2:0] taken;
    reg [31:0] read_data;
    reg [1:0] read_response;

    task axi_write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(posedge cfg_clk);
            #(CLK_PERIOD / 2);
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = address;
            s_axil_wvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hf;
            s_axil_bready = 1'b1;
            wait_cycles = 0;
            while ((s_axil_awvalid || s_axil_wvalid || s_axil_bready) && wait_cycles < 32) begin
                @(posedge cfg_clk);
                taken = {s_axil_awready === 1'b1, s_axil_wready === 1'b1, s_axil_bvalid === 1'b1};
                wait_cycles = wait_cycles + 1;
                #(CLK_PERIOD / 2);
                if (taken[2])
                    s_axil_awvalid = 1'b0;
                if (taken[1])
                    s_axil_wvalid = 1'b0;
                if (taken[0])
                    s_axil_bready = 1'b0;
            end
            if (wait_cycles >= 32) begin
                $display("write to 0x%03h timed out", address);
                timeouts = timeouts + 1;
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_bready = 1'b0;
            end
        end
    endtask

    task axi_read;
        input [11:0] address;
        begin
            @(posedge cfg_clk);
            #(CLK_PERIOD / 2);
            s_axil_arvalid = 1'b1;
            s_axil_araddr = address;
            s_axil_rready = 1'b1;
            wait_cycles = 0;
            while ((s_axil_arvalid || s_axil_rready) && wait_cycles < 32) begin
                @(posedge cfg_clk);
                taken = {1'b0, s_axil_arready === 1'b1, s_axil_rvalid === 1'b1};
                read_data = s_axil_rdata;
                read_response = s_axil_rresp;
                wait_cycles = wait_cycles + 1;
                #(CLK_PERIOD / 2);
                if (taken[1])
                    s_axil_arvalid = 1'b0;
                if (taken[0]) begin
                    s_axil_rready = 1'b0;
                    $display("read 0x%03h: 0x%08h, response %b", address, read_data, read_response);
                end
            end
            if (wait_cycles >= 32) begin
                $display("read of 0x%03h timed out", address);
                timeouts = timeouts + 1;
                s_axil_arvalid = 1'b0;
                s_axil_rready = 1'b0;
            end
        end
    endtask

    // pixel bus
    // a flat, slightly textured background with bright spots that move one column an exposure
    function [11:0] pixel;
        input integer exposure;
        input integer row;
        input integer column;
        begin
            pixel = 12'd180 + ((row * 7 + column * 3) % 16);
            if (exposure > 0 && row == 20 && column == 10 + exposure)
                pixel = 12'd3000;
            if (exposure > 0 && row == 41 && column == 50 - exposure)
                pixel = 12'd2600;
        end
    endfunction

    integer beat;
    integer lane;

    task exposure;
        input integer number;
        input integer beats;
        begin
            for (beat = 0; beat < beats; beat = beat + 1) begin
                @(negedge clk);
                px_valid = 1'b1;
                px_sof = beat == 0;
                for (lane = 0; lane < 8; lane = lane + 1)
                    px_data[12 * lane +: 12] = pixel(number, beat / 8, 8 * (beat % 8) + lane);
            end
            @(negedge clk);
            px_valid = 1'b0;
            px_sof = 1'b0;
        end
    endtask

    // receiver that stalls now and then
    reg [15:0] stall_pattern;

    integer words_taken;

    always @(posedge clk)
        if (trk_valid === 1'b1 && trk_ready === 1'b1)
            words_taken = words_taken + 1;

    always @(negedge clk) begin
        stall_pattern = {stall_pattern[14:0], stall_pattern[15] ^ stall_pattern[13] ^ stall_pattern[12] ^ stall_pattern[10]};
        trk_ready = stall_pattern[0] | stall_pattern[3];
    end

    // resets
    task pixel_reset;
        input integer cycles;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask


    integer failures;

    initial begin
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        px_valid = 1'b0;
        px_sof = 1'b0;
        px_data = 96'd0;
        stall_pattern = 16'h5a3c;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'd0;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wstrb = 4'd0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'd0;
        s_axil_rready = 1'b0;
        timeouts = 0;
        words_taken = 0;

        // power-up and both resets
        repeat (4) @(negedge clk);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        @(posedge clk);
        checking = 1'b1;

        // configuration and a history fill, then exposures with spots
        fork
            begin
                exposure(0, 512);
                exposure(1, 512);
                exposure(2, 300);
                exposure(3, 512);
                exposure(4, 512);
            end
            begin
                axi_write(12'h00c, 32'h0000003f);
                axi_write(12'h014, 32'h00000300);
                axi_write(12'h004, 32'h00000001);
                axi_read(12'h000);
                axi_read(12'h024);
                repeat (1200) @(negedge clk);
                axi_read(12'h008);
                axi_read(12'h048);
                axi_read(12'h800);
                axi_write(12'h008, 32'h0000003f);
            end
        join

        // each domain reset alone in mid-traffic
        fork
            exposure(5, 512);
            begin
                repeat (100) @(negedge clk);
                pixel_reset(6);
            end
            begin
                repeat (160) @(negedge clk);
                axi_read(12'h040);
                s_axil_arvalid = 1'b1;
                s_axil_araddr = 12'h054;
                @(negedge clk);
                cfg_rst_n = 1'b0;
                repeat (4) @(negedge clk);
                s_axil_arvalid = 1'b0;
                repeat (4) @(negedge clk);
                cfg_rst_n = 1'b1;
                axi_read(12'h054);
                axi_read(12'h804);
            end
        join
        exposure(6, 512);
        exposure(7, 512);
        repeat (400) @(negedge clk);

        // verdict
        failures = 0;
        for (i = 0; i < CONTROLS; i = i + 1) begin
            if (unknown_cycles[i] > 0) begin
                $display("%0s: unknown in %0d cycles, first at cycle %0d", control_name[i], unknown_cycles[i], first_unknown[i]);
                failures = failures + 1;
            end
        end
        $display("%0d report words taken", words_taken);
        if (timeouts > 0)
            $display("%0d transfers timed out", timeouts);
        if (failures == 0 && timeouts == 0 && checked_cycles > 0)
            $display("XCHECK PASS: %0d outputs known in %0d cycles after reset", CONTROLS, checked_cycles);
        else
            $display("XCHECK FAIL: %0d outputs unknown, %0d transfers timed out", failures, timeouts);
        $finish;
    end

endmodule
