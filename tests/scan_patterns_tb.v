`timescale 1ns/1ps

module scan_patterns_tb;

    parameter PERIOD = 40.0;
    parameter STROBE = 15.0;
    parameter MAX_CYCLES = 8192;
    parameter INPUTS = 170;
    parameter OUTPUTS = 76;
    parameter REPORTED = 10;

    reg                tester_clock;
    reg                scan_en;
    reg  [7:0]         scan_in;
    wire [7:0]         scan_out;
    reg  [INPUTS-1:0]  functional_in;
    wire [OUTPUTS-1:0] functional_out;

    // both clocks come from the tester clock, the resets are held inactive
    tdp_top dut (
        .clk            (tester_clock),
        .cfg_clk        (tester_clock),
        .rst_n          (1'b1),
        .cfg_rst_n      (1'b1),
        .px_valid       (functional_in[0]),
        .px_sof         (functional_in[1]),
        .px_data        (functional_in[97:2]),
        .trk_valid      (functional_out[0]),
        .trk_ready      (functional_in[98]),
        .trk_data       (functional_out[32:1]),
        .trk_last       (functional_out[33]),
        .s_axil_awvalid (functional_in[99]),
        .s_axil_awready (functional_out[34]),
        .s_axil_awaddr  (functional_in[111:100]),
        .s_axil_awprot  (functional_in[114:112]),
        .s_axil_wvalid  (functional_in[115]),
        .s_axil_wready  (functional_out[35]),
        .s_axil_wdata   (functional_in[147:116]),
        .s_axil_wstrb   (functional_in[151:148]),
        .s_axil_bvalid  (functional_out[36]),
        .s_axil_bready  (functional_in[152]),
        .s_axil_bresp   (functional_out[38:37]),
        .s_axil_arvalid (functional_in[153]),
        .s_axil_arready (functional_out[39]),
        .s_axil_araddr  (functional_in[165:154]),
        .s_axil_arprot  (functional_in[168:166]),
        .s_axil_rvalid  (functional_out[40]),
        .s_axil_rready  (functional_in[169]),
        .s_axil_rdata   (functional_out[72:41]),
        .s_axil_rresp   (functional_out[74:73]),
        .irq            (functional_out[75]),
        .scan_en        (scan_en),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // quiet macro models and any planted faults, in a module that the make rules write for each run
    replay_setup setup ();

    // pattern file
    integer file;
    integer observed_file;
    integer status;
    integer character;
    reg [8*MAX_CYCLES-1:0] word;
    reg [8*256-1:0] path;
    reg [8*256-1:0] observed_path;
    integer number;

    // chains
    integer length [0:7];
    integer longest;
    integer chains_seen;

    // names of the functional bits, as offsets into functional_in and functional_out
    integer input_count;
    integer output_count;
    integer input_index [0:INPUTS-1];
    integer output_index [0:OUTPUTS-1];
    reg [8*40-1:0] output_name [0:OUTPUTS-1];
    reg [INPUTS-1:0] input_named;
    reg [OUTPUTS-1:0] output_named;

    // one pattern as read
    reg [MAX_CYCLES-1:0] load_value [0:7];
    reg [MAX_CYCLES-1:0] unload_value [0:7];
    reg [MAX_CYCLES-1:0] unload_care [0:7];
    reg [INPUTS-1:0] pi_value;
    reg [OUTPUTS-1:0] po_value;
    reg [OUTPUTS-1:0] po_care;
    reg [MAX_CYCLES-1:0] unused_care;
    reg [7:0] loads_seen;
    reg [7:0] unloads_seen;
    reg pi_seen;
    reg po_seen;
    reg in_pattern;

    // bits for the next shift, and what the scan outputs must show
    reg [MAX_CYCLES-1:0] shift_value [0:7];
    reg [MAX_CYCLES-1:0] expect_value [0:7];
    reg [MAX_CYCLES-1:0] expect_care [0:7];
    reg [MAX_CYCLES-1:0] seen_value [0:7];
    reg [MAX_CYCLES-1:0] seen_known [0:7];
    reg expecting;
    integer expected_pattern;

    // chain test
    integer chaintest_cycles;
    reg [7:0] chaintest_in_seen;
    reg [7:0] chaintest_out_seen;
    reg chaintest_done;

    // selection and results
    integer first;
    integer count;
    integer chaintest_wanted;
    integer pattern;
    integer next_pattern;
    integer patterns_run;
    integer chaintest_bits;
    integer unload_bits;
    integer output_bits;
    integer mismatches;
    integer unknown;
    integer beyond_chain;
    reg finished;
    integer c;
    integer k;

    task fail;
        input [8*200-1:0] reason;
        begin
            $display("PATTERNS FAIL: %0s", reason);
            $finish;
        end
    endtask

    // a word read by %s stands in the low bytes, so character i from the left is found from its length
    function integer text_length;
        input [8*MAX_CYCLES-1:0] text;
        begin
            text_length = 0;
            while (text_length < MAX_CYCLES && text[8*text_length +: 8] != 8'd0)
                text_length = text_length + 1;
        end
    endfunction

    function [7:0] text_character;
        input [8*MAX_CYCLES-1:0] text;
        input integer size;
        input integer i;
        begin
            text_character = text[8*(size-1-i) +: 8];
        end
    endfunction

    // bits of one record into a value and a mask of the bits that are known
    task read_bits;
        input integer size;
        input allow_unknown;
        output [MAX_CYCLES-1:0] bits;
        output [MAX_CYCLES-1:0] care;
        integer i;
        integer found;
        reg [7:0] letter;
        begin
            bits = 0;
            care = 0;
            status = $fscanf(file, "%s", word);
            found = text_length(word);
            if (status != 1 || found != size) begin
                $display("bit string of %0d characters, expected %0d", found, size);
                fail("a bit string has the wrong length");
            end
            for (i = 0; i < size; i = i + 1) begin
                letter = text_character(word, size, i);
                if (letter == "0" || letter == "1") begin
                    bits[i] = (letter == "1");
                    care[i] = 1'b1;
                end else if (!((letter == "X" || letter == "x") && allow_unknown)) begin
                    $display("character %0d is '%c'", i, letter);
                    fail("a bit string holds a character other than 0, 1 or X");
                end
            end
        end
    endtask

    // a port bit such as px_data[3] or irq, as an offset into functional_in or functional_out
    task find_port;
        input [8*MAX_CYCLES-1:0] name;
        input output_side;
        output integer offset;
        integer size;
        integer i;
        integer base;
        integer width;
        integer bit_index;
        integer indexed;
        reg [8*40-1:0] stem;
        reg [7:0] letter;
        begin
            size = text_length(name);
            stem = 0;
            bit_index = 0;
            indexed = 0;
            for (i = 0; i < size; i = i + 1) begin
                letter = text_character(name, size, i);
                if (letter == "[")
                    indexed = 1;
                else if (indexed && letter >= "0" && letter <= "9")
                    bit_index = 10 * bit_index + (letter - "0");
                else if (!indexed)
                    stem = {stem[8*39-1:0], letter};
            end

            base = -1;
            width = 1;
            if (!output_side) begin
                case (stem)
                    "px_valid":       base = 0;
                    "px_sof":         base = 1;
                    "px_data":        begin base = 2;   width = 96; end
                    "trk_ready":      base = 98;
                    "s_axil_awvalid": base = 99;
                    "s_axil_awaddr":  begin base = 100; width = 12; end
                    "s_axil_awprot":  begin base = 112; width = 3;  end
                    "s_axil_wvalid":  base = 115;
                    "s_axil_wdata":   begin base = 116; width = 32; end
                    "s_axil_wstrb":   begin base = 148; width = 4;  end
                    "s_axil_bready":  base = 152;
                    "s_axil_arvalid": base = 153;
                    "s_axil_araddr":  begin base = 154; width = 12; end
                    "s_axil_arprot":  begin base = 166; width = 3;  end
                    "s_axil_rready":  base = 169;
                endcase
            end else begin
                case (stem)
                    "trk_valid":      base = 0;
                    "trk_data":       begin base = 1;  width = 32; end
                    "trk_last":       base = 33;
                    "s_axil_awready": base = 34;
                    "s_axil_wready":  base = 35;
                    "s_axil_bvalid":  base = 36;
                    "s_axil_bresp":   begin base = 37; width = 2;  end
                    "s_axil_arready": base = 39;
                    "s_axil_rvalid":  base = 40;
                    "s_axil_rdata":   begin base = 41; width = 32; end
                    "s_axil_rresp":   begin base = 73; width = 2;  end
                    "irq":            base = 75;
                endcase
            end

            if (base < 0 || bit_index >= width || (width > 1 && !indexed)) begin
                $display("port bit %0s", name);
                fail("a name in the inputs or outputs record is not a functional port bit");
            end
            offset = base + bit_index;
        end
    endtask

    // names to the end of the line
    task read_names;
        input output_side;
        integer offset;
        integer names;
        reg done;
        begin
            names = 0;
            done = 1'b0;
            while (!done) begin
                character = $fgetc(file);
                if (character == "\n" || character == -1) begin
                    done = 1'b1;
                end else if (character != " " && character != "\t" && character != "\r") begin
                    status = $ungetc(character, file);
                    status = $fscanf(file, "%s", word);
                    find_port(word, output_side, offset);
                    if (!output_side) begin
                        if (input_named[offset] || names >= INPUTS)
                            fail("an input is named twice");
                        input_named[offset] = 1'b1;
                        input_index[names] = offset;
                    end else begin
                        if (output_named[offset] || names >= OUTPUTS)
                            fail("an output is named twice");
                        output_named[offset] = 1'b1;
                        output_index[names] = offset;
                        output_name[names] = word;
                    end
                    names = names + 1;
                end
            end
            if (!output_side) begin
                input_count = names;
                if (input_named !== {INPUTS{1'b1}})
                    fail("the inputs record does not name every functional input");
            end else begin
                output_count = names;
                if (output_named !== {OUTPUTS{1'b1}})
                    fail("the outputs record does not name every functional output");
            end
        end
    endtask

    // shift cycles, each driven at 0 ns, strobed at STROBE and clocked at half the period
    task shift;
        input integer cycles;
        input chaintest;
        integer b;
        begin
            for (c = 0; c < 8; c = c + 1) begin
                seen_value[c] = 0;
                seen_known[c] = 0;
            end
            for (k = 0; k < cycles; k = k + 1) begin
                scan_en = 1'b1;
                for (c = 0; c < 8; c = c + 1)
                    scan_in[c] = shift_value[c][k];

                #(STROBE);
                for (c = 0; c < 8; c = c + 1) begin
                    seen_value[c][k] = (scan_out[c] === 1'b1);
                    seen_known[c][k] = (scan_out[c] === 1'b0 || scan_out[c] === 1'b1);
                    if (expecting && expect_care[c][k] && !chaintest && k >= length[c]) begin
                        beyond_chain = beyond_chain + 1;
                    end else if (expecting && expect_care[c][k]) begin
                        if (chaintest)
                            chaintest_bits = chaintest_bits + 1;
                        else
                            unload_bits = unload_bits + 1;
                        if (scan_out[c] !== expect_value[c][k]) begin
                            mismatches = mismatches + 1;
                            if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
                                unknown = unknown + 1;
                            if (mismatches <= REPORTED) begin
                                if (chaintest)
                                    $display("mismatch: chain test, chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b",
                                             c, k, c, scan_out[c], expect_value[c][k]);
                                else
                                    $display("mismatch: pattern %0d unload, chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b",
                                             expected_pattern, c, k, c, scan_out[c], expect_value[c][k]);
                            end
                        end
                    end
                end

                #(PERIOD / 2 - STROBE) tester_clock = 1'b1;
                #(PERIOD / 2) tester_clock = 1'b0;
            end

            if (observed_file != 0 && expecting && !chaintest) begin
                for (c = 0; c < 8; c = c + 1) begin
                    $fwrite(observed_file, "unload %0d ", c);
                    for (b = 0; b < longest; b = b + 1)
                        $fwrite(observed_file, "%s", !seen_known[c][b] ? "X" : seen_value[c][b] ? "1" : "0");
                    $fwrite(observed_file, "\n");
                end
                $fwrite(observed_file, "end\n");
            end
        end
    endtask

    // capture cycle, with the outputs strobed before the one edge of both clocks
    task capture;
        integer i;
        reg sample;
        begin
            scan_en = 1'b0;
            #(STROBE);
            if (observed_file != 0)
                $fwrite(observed_file, "pattern %0d\npo ", pattern);
            for (i = 0; i < output_count; i = i + 1) begin
                sample = functional_out[output_index[i]];
                if (observed_file != 0)
                    $fwrite(observed_file, "%s", sample === 1'b1 ? "1" : sample === 1'b0 ? "0" : "X");
                if (po_care[i]) begin
                    output_bits = output_bits + 1;
                    if (sample !== po_value[i]) begin
                        mismatches = mismatches + 1;
                        if (sample !== 1'b0 && sample !== 1'b1)
                            unknown = unknown + 1;
                        if (mismatches <= REPORTED)
                            $display("mismatch: pattern %0d capture: %0s is %b, expected %b",
                                     pattern, output_name[i], sample, po_value[i]);
                    end
                end
            end
            if (observed_file != 0)
                $fwrite(observed_file, "\n");

            #(PERIOD / 2 - STROBE) tester_clock = 1'b1;
            #(PERIOD / 2) tester_clock = 1'b0;
        end
    endtask

    // load this pattern while the last one is unloaded, then capture
    task run_pattern;
        integer i;
        begin
            for (i = 0; i < input_count; i = i + 1)
                functional_in[input_index[i]] = pi_value[i];
            for (c = 0; c < 8; c = c + 1)
                shift_value[c] = load_value[c];
            shift(longest, 1'b0);
            capture;

            for (c = 0; c < 8; c = c + 1) begin
                expect_value[c] = unload_value[c];
                expect_care[c] = unload_care[c];
            end
            expecting = 1'b1;
            expected_pattern = pattern;
            patterns_run = patterns_run + 1;
        end
    endtask

    task run_chaintest;
        begin
            expecting = 1'b1;
            shift(chaintest_cycles, 1'b1);
            expecting = 1'b0;
            chaintest_done = 1'b1;
        end
    endtask

    initial begin
        tester_clock = 1'b0;
        scan_en = 1'b1;
        scan_in = 8'd0;
        functional_in = {INPUTS{1'b0}};
        finished = 1'b0;
        in_pattern = 1'b0;
        expecting = 1'b0;
        chaintest_done = 1'b0;
        chaintest_in_seen = 8'd0;
        chaintest_out_seen = 8'd0;
        chaintest_cycles = 0;
        input_named = {INPUTS{1'b0}};
        output_named = {OUTPUTS{1'b0}};
        input_count = 0;
        output_count = 0;
        longest = 0;
        chains_seen = 0;
        next_pattern = 0;
        patterns_run = 0;
        chaintest_bits = 0;
        unload_bits = 0;
        output_bits = 0;
        mismatches = 0;
        unknown = 0;
        beyond_chain = 0;
        observed_file = 0;

        // selection
        if (!$value$plusargs("patterns=%s", path))
            fail("no +patterns=FILE");
        if (!$value$plusargs("first=%d", first))
            first = 0;
        if (!$value$plusargs("count=%d", count))
            count = -1;
        if (!$value$plusargs("chaintest=%d", chaintest_wanted))
            chaintest_wanted = (first == 0);
        if ($value$plusargs("observed=%s", observed_path))
            observed_file = $fopen(observed_path, "w");

        // chain lengths from the scan order
        if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1]) ||
            !$value$plusargs("length2=%d", length[2]) || !$value$plusargs("length3=%d", length[3]) ||
            !$value$plusargs("length4=%d", length[4]) || !$value$plusargs("length5=%d", length[5]) ||
            !$value$plusargs("length6=%d", length[6]) || !$value$plusargs("length7=%d", length[7]))
            fail("a chain length of the scan order is missing");

        file = $fopen(path, "r");
        if (file == 0)
            fail("the pattern file can't be opened");
        $display("replay of %0s: first pattern %0d, count %0d, chain test %0d", path, first, count, chaintest_wanted);

        // records in file order, each pattern run at its end record
        while (!finished) begin
            status = $fscanf(file, "%s", word);
            if (status != 1) begin
                finished = 1'b1;
            end else if (word[8*text_length(word)-1 -: 8] == "#") begin
                status = $fgets(word, file);
            end else if (word == "format") begin
                status = $fscanf(file, "%s %d", word, number);
                if (status != 2 || word != "tdp-scan" || number != 1)
                    fail("the file is not format tdp-scan 1");
            end else if (word == "chains") begin
                status = $fscanf(file, "%d %s %d", number, word, longest);
                if (status != 3 || number != 8 || word != "length" || longest < 1 || longest > MAX_CYCLES)
                    fail("the chains record is not 'chains 8 length L'");
            end else if (word == "chain") begin
                status = $fscanf(file, "%d %d", c, number);
                if (status != 2 || c < 0 || c > 7 || number != length[c] || number > longest) begin
                    $display("chain %0d: %0d flops in the file, %0d in the scan order", c, number, length[c]);
                    fail("a chain length differs from the scan order");
                end
                chains_seen = chains_seen + 1;
            end else if (word == "inputs") begin
                read_names(1'b0);
            end else if (word == "outputs") begin
                read_names(1'b1);
            end else if (word == "chaintest") begin
                status = $fscanf(file, "%d", chaintest_cycles);
                if (status != 1 || chaintest_cycles < 1 || chaintest_cycles > MAX_CYCLES)
                    fail("the chaintest record has no usable cycle count");
            end else if (word == "chaintest_in") begin
                status = $fscanf(file, "%d", c);
                if (status != 1 || c < 0 || c > 7 || chaintest_cycles == 0)
                    fail("a chaintest_in record comes before its chaintest record or names no chain");
                read_bits(chaintest_cycles, 1'b0, shift_value[c], unused_care);
                chaintest_in_seen[c] = 1'b1;
            end else if (word == "chaintest_out") begin
                status = $fscanf(file, "%d", c);
                if (status != 1 || c < 0 || c > 7 || chaintest_cycles == 0)
                    fail("a chaintest_out record comes before its chaintest record or names no chain");
                read_bits(chaintest_cycles, 1'b1, expect_value[c], expect_care[c]);
                chaintest_out_seen[c] = 1'b1;
            end else if (word == "pattern") begin
                status = $fscanf(file, "%d", pattern);
                if (status != 1 || pattern != next_pattern || in_pattern)
                    fail("patterns are not numbered in order from 0, each closed by its end record");
                if (chains_seen != 8 || input_count == 0 || output_count == 0)
                    fail("a pattern comes before the chain, inputs and outputs records");
                if (chaintest_wanted && !chaintest_done) begin
                    if (chaintest_in_seen !== 8'hff || chaintest_out_seen !== 8'hff)
                        fail("the chain test is incomplete or missing");
                    run_chaintest;
                end
                in_pattern = 1'b1;
                if (count >= 0 && pattern >= first + count) begin
                    in_pattern = 1'b0;
                    finished = 1'b1;
                end
                loads_seen = 8'd0;
                unloads_seen = 8'd0;
                pi_seen = 1'b0;
                po_seen = 1'b0;
            end else if (word == "load") begin
                if (!in_pattern)
                    fail("a load, unload, pi or po record stands outside a pattern");
                status = $fscanf(file, "%d", c);
                if (status != 1 || c < 0 || c > 7)
                    fail("a load record names no chain");
                if (pattern < first)
                    status = $fgets(word, file);
                else
                    read_bits(longest, 1'b0, load_value[c], unused_care);
                loads_seen[c] = 1'b1;
            end else if (word == "unload") begin
                if (!in_pattern)
                    fail("a load, unload, pi or po record stands outside a pattern");
                status = $fscanf(file, "%d", c);
                if (status != 1 || c < 0 || c > 7)
                    fail("an unload record names no chain");
                if (pattern < first)
                    status = $fgets(word, file);
                else
                    read_bits(longest, 1'b1, unload_value[c], unload_care[c]);
                unloads_seen[c] = 1'b1;
            end else if (word == "pi") begin
                if (!in_pattern)
                    fail("a load, unload, pi or po record stands outside a pattern");
                if (pattern < first)
                    status = $fgets(word, file);
                else
                    read_bits(input_count, 1'b0, pi_value, unused_care);
                pi_seen = 1'b1;
            end else if (word == "po") begin
                if (!in_pattern)
                    fail("a load, unload, pi or po record stands outside a pattern");
                if (pattern < first)
                    status = $fgets(word, file);
                else
                    read_bits(output_count, 1'b1, po_value, po_care);
                po_seen = 1'b1;
            end else if (word == "end") begin
                if (!in_pattern)
                    fail("an end record stands outside a pattern");
                in_pattern = 1'b0;
                if (loads_seen !== 8'hff || unloads_seen !== 8'hff || !pi_seen || !po_seen) begin
                    $display("pattern %0d", pattern);
                    fail("a pattern lacks a load, unload, pi or po record");
                end
                if (pattern >= first)
                    run_pattern;
                next_pattern = pattern + 1;
            end else begin
                $display("record %0s", word);
                fail("a record is not part of format tdp-scan 1");
            end
        end
        $fclose(file);
        if (in_pattern)
            fail("the file ends inside a pattern");

        // a file without patterns can still hold the chain test
        if (chaintest_wanted && !chaintest_done) begin
            if (chaintest_in_seen !== 8'hff || chaintest_out_seen !== 8'hff)
                fail("the chain test is incomplete or missing");
            run_chaintest;
        end

        // the last pattern's capture leaves by a load of zeros
        if (expecting) begin
            for (c = 0; c < 8; c = c + 1)
                shift_value[c] = 0;
            shift(longest, 1'b0);
        end
        if (observed_file != 0)
            $fclose(observed_file);

        $display("patterns: %0d from pattern %0d, chain test %0s", patterns_run, first, chaintest_done ? "run" : "not run");
        $display("bits compared: %0d (chain test %0d, unload %0d, outputs %0d)",
                 chaintest_bits + unload_bits + output_bits, chaintest_bits, unload_bits, output_bits);
        if (beyond_chain != 0)
            $display("unload bits past the end of a shorter chain, which show the next load and are not compared: %0d",
                     beyond_chain);
        $display("mismatches: %0d (%0d of them unknown in the simulation)", mismatches, unknown);
        if (count > 0 && patterns_run != count)
            fail("the file holds fewer patterns than asked for");
        if (chaintest_bits + unload_bits + output_bits == 0)
            fail("no bit was compared");
        if (mismatches != 0)
            $display("PATTERNS FAIL: %0d patterns, %0d bits compared, %0d mismatches",
                     patterns_run, chaintest_bits + unload_bits + output_bits, mismatches);
        else
            $display("PATTERNS PASS: %0d patterns, %0d bits compared, 0 mismatches",
                     patterns_run, chaintest_bits + unload_bits + output_bits);
        $finish;
    end

endmodule
