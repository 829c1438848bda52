module tdp_regs #(
    parameter TRACKS = 16
) (
    input  wire        clk,
    input  wire        px_rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_sync_n,
    input  wire        scan_en,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [11:0] s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [11:0] s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        irq,

    output wire [7:0]  committed_coef_c,
    output wire [7:0]  committed_coef_e,
    output wire [7:0]  committed_coef_k,
    output wire [19:0] committed_threshold,
    output wire [7:0]  committed_gate,
    output wire [1:0]  committed_alpha,
    output wire [2:0]  committed_beta,
    output wire [2:0]  committed_miss_limit,
    output wire [1:0]  committed_seed_tolerance,
    output wire [31:0] committed_hypotheses,
    output wire [3:0]  committed_generation,

    input  wire        event_exposure_start,
    input  wire        event_framing_error,
    input  wire [2:0]  event_candidates,
    input  wire [2:0]  event_dropped,
    input  wire        event_exposure_done,
    input  wire        event_track_ended,
    input  wire        event_merged,
    input  wire        event_ends_lost,
    input  wire [6:0]  active_tracks,
    input  wire [31:0] list0_info,
    input  wire [31:0] list1_info,

    output wire        store_read_request,
    output wire [8:0]  store_read_address,
    input  wire [31:0] store_read_data,
    input  wire        store_read_done
);

    // word addresses
    localparam [9:0] ADDRESS_ID             = 10'h000;
    localparam [9:0] ADDRESS_CONTROL        = 10'h001;
    localparam [9:0] ADDRESS_STATUS         = 10'h002;
    localparam [9:0] ADDRESS_IRQ_ENABLE     = 10'h003;
    localparam [9:0] ADDRESS_FILTER_COEF    = 10'h004;
    localparam [9:0] ADDRESS_THRESHOLD      = 10'h005;
    localparam [9:0] ADDRESS_GATE           = 10'h006;
    localparam [9:0] ADDRESS_TRACK_CONFIG   = 10'h007;
    localparam [9:0] ADDRESS_HYPOTHESES     = 10'h008;
    localparam [9:0] ADDRESS_COMMITTED      = 10'h009;
    localparam [9:0] ADDRESS_EXPOSURES      = 10'h010;
    localparam [9:0] ADDRESS_FRAMING_ERRORS = 10'h011;
    localparam [9:0] ADDRESS_CANDIDATES     = 10'h012;
    localparam [9:0] ADDRESS_DROPPED        = 10'h013;
    localparam [9:0] ADDRESS_TRACKS         = 10'h014;
    localparam [9:0] ADDRESS_LIST0_INFO     = 10'h015;
    localparam [9:0] ADDRESS_LIST1_INFO     = 10'h016;

    localparam [31:0] IDENTITY = 32'h54445001;

    // hypotheses, seed tolerance, miss limit, beta, alpha, gate, threshold, k, e, c
    localparam [93:0] DEFAULT_SET = {32'hF0100F01, 2'd1, 3'd3, 3'd2, 2'd1, 8'h30, 20'h00400, 8'h04, 8'h08, 8'h10};

    genvar index;

    // write channel
    reg        address_held;
    reg        data_held;
    reg        response_valid;
    reg [9:0]  write_address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    wire       address_clock;
    wire       data_clock;

    assign s_axil_awready = cfg_rst_sync_n & ~address_held;
    assign s_axil_wready = cfg_rst_sync_n & ~data_held;
    assign s_axil_bvalid = response_valid;
    assign s_axil_bresp = 2'b00;

    wire address_accept = s_axil_awvalid & s_axil_awready;
    wire data_accept = s_axil_wvalid & s_axil_wready;
    wire response_accept = response_valid & s_axil_bready;
    wire write_perform = address_held & data_held & ~response_valid;

    always @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            response_valid <= 1'b0;
        end else if (response_accept) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            if (address_accept)
                address_held <= 1'b1;
            if (data_accept)
                data_held <= 1'b1;
            if (write_perform)
                response_valid <= 1'b1;
        end
    end

    tdp_clock_gate u_address_gate (
        .clk       (cfg_clk),
        .enable    (address_accept),
        .scan_en   (scan_en),
        .gated_clk (address_clock)
    );

    always @(posedge address_clock)
        write_address <= s_axil_awaddr[11:2];

    tdp_clock_gate u_data_gate (
        .clk       (cfg_clk),
        .enable    (data_accept),
        .scan_en   (scan_en),
        .gated_clk (data_clock)
    );

    always @(posedge data_clock) begin
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
    end

    // write decode
    wire write_control = write_perform & (write_address == ADDRESS_CONTROL);
    wire write_status = write_perform & (write_address == ADDRESS_STATUS);
    wire write_irq_enable = write_perform & (write_address == ADDRESS_IRQ_ENABLE);
    wire write_filter_coef = write_perform & (write_address == ADDRESS_FILTER_COEF);
    wire write_threshold = write_perform & (write_address == ADDRESS_THRESHOLD);
    wire write_gate = write_perform & (write_address == ADDRESS_GATE);
    wire write_track_config = write_perform & (write_address == ADDRESS_TRACK_CONFIG);
    wire write_hypotheses = write_perform & (write_address == ADDRESS_HYPOTHESES);
    wire write_counter = write_perform & (write_address[9:2] == ADDRESS_EXPOSURES[9:2]);

    // staging registers, one clock gate per byte
    wire [13:0] staging_enable;
    wire [13:0] staging_clock;

    assign staging_enable[0] = write_irq_enable & write_strobe[0];
    assign staging_enable[3:1] = {3{write_filter_coef}} & write_strobe[2:0];
    assign staging_enable[6:4] = {3{write_threshold}} & write_strobe[2:0];
    assign staging_enable[7] = write_gate & write_strobe[0];
    assign staging_enable[9:8] = {2{write_track_config}} & write_strobe[1:0];
    assign staging_enable[13:10] = {4{write_hypotheses}} & write_strobe;

    // the gates also open during reset, so that a simulation that starts in
    // reset still gives these flops a clock edge to take their reset values
    generate
        for (index = 0; index < 14; index = index + 1) begin : staging_byte
            tdp_clock_gate u_gate (
                .clk       (cfg_clk),
                .enable    (staging_enable[index] | ~cfg_rst_sync_n),
                .scan_en   (scan_en),
                .gated_clk (staging_clock[index])
            );
        end
    endgenerate

    reg [5:0]  irq_enable;
    reg [7:0]  staging_coef_c;
    reg [7:0]  staging_coef_e;
    reg [7:0]  staging_coef_k;
    reg [7:0]  threshold_low;
    reg [7:0]  threshold_middle;
    reg [3:0]  threshold_high;
    wire [19:0] staging_threshold;
    reg [7:0]  staging_gate;
    reg [1:0]  staging_alpha;
    reg [2:0]  staging_beta;
    reg [2:0]  staging_miss_limit;
    reg [1:0]  staging_seed_tolerance;
    wire [31:0] staging_hypotheses;

    always @(posedge staging_clock[0] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            irq_enable <= 6'd0;
        else
            irq_enable <= write_data[5:0];

    always @(posedge staging_clock[1] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            staging_coef_c <= DEFAULT_SET[7:0];
        else
            staging_coef_c <= write_data[7:0];

    always @(posedge staging_clock[2] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            staging_coef_e <= DEFAULT_SET[15:8];
        else
            staging_coef_e <= write_data[15:8];

    always @(posedge staging_clock[3] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            staging_coef_k <= DEFAULT_SET[23:16];
        else
            staging_coef_k <= write_data[23:16];

    always @(posedge staging_clock[4] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            threshold_low <= DEFAULT_SET[31:24];
        else
            threshold_low <= write_data[7:0];

    always @(posedge staging_clock[5] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            threshold_middle <= DEFAULT_SET[39:32];
        else
            threshold_middle <= write_data[15:8];

    always @(posedge staging_clock[6] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            threshold_high <= DEFAULT_SET[43:40];
        else
            threshold_high <= write_data[19:16];

    assign staging_threshold = {threshold_high, threshold_middle, threshold_low};

    always @(posedge staging_clock[7] or negedge cfg_rst_sync_n)
        if (!cfg_rst_sync_n)
            staging_gate <= DEFAULT_SET[51:44];
        else
            staging_gate <= write_data[7:0];

    always @(posedge staging_clock[8] or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            staging_alpha <= DEFAULT_SET[53:52];
            staging_beta <= DEFAULT_SET[56:54];
        end else begin
            staging_alpha <= write_data[1:0];
            staging_beta <= write_data[6:4];
        end
    end

    always @(posedge staging_clock[9] or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            staging_miss_limit <= DEFAULT_SET[59:57];
            staging_seed_tolerance <= DEFAULT_SET[61:60];
        end else begin
            staging_miss_limit <= write_data[10:8];
            staging_seed_tolerance <= write_data[13:12];
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : hypothesis
            reg [7:0] value;

            always @(posedge staging_clock[10 + index] or negedge cfg_rst_sync_n)
                if (!cfg_rst_sync_n)
                    value <= DEFAULT_SET[62 + 8 * index +: 8];
                else
                    value <= write_data[8 * index +: 8];

            assign staging_hypotheses[8 * index +: 8] = value;
        end
    endgenerate

    wire [93:0] staging_set = {
        staging_hypotheses,
        staging_seed_tolerance,
        staging_miss_limit,
        staging_beta,
        staging_alpha,
        staging_gate,
        staging_threshold,
        staging_coef_k,
        staging_coef_e,
        staging_coef_c
    };

    // commit
    reg [93:0] committed_set;
    reg [3:0]  generation;
    wire       committed_clock;

    wire commit = write_control & write_strobe[0] & write_data[0];

    tdp_clock_gate u_commit_gate (
        .clk       (cfg_clk),
        .enable    (commit | ~cfg_rst_sync_n),
        .scan_en   (scan_en),
        .gated_clk (committed_clock)
    );

    always @(posedge committed_clock) begin
        if (!cfg_rst_sync_n) begin
            committed_set <= DEFAULT_SET;
            generation <= 4'd0;
        end else begin
            committed_set <= staging_set;
            generation <= generation + 4'd1;
        end
    end

    // the outputs show the defaults as soon as the register domain enters
    // reset, one edge before the synchronous reset reaches the flops, so an
    // exposure that starts in that cycle already takes the default set
    wire [93:0] visible_set = cfg_rst_sync_n ? committed_set : DEFAULT_SET;

    assign committed_coef_c = visible_set[7:0];
    assign committed_coef_e = visible_set[15:8];
    assign committed_coef_k = visible_set[23:16];
    assign committed_threshold = visible_set[43:24];
    assign committed_gate = visible_set[51:44];
    assign committed_alpha = visible_set[53:52];
    assign committed_beta = visible_set[56:54];
    assign committed_miss_limit = visible_set[59:57];
    assign committed_seed_tolerance = visible_set[61:60];
    assign committed_hypotheses = visible_set[93:62];
    assign committed_generation = generation & {4{cfg_rst_sync_n}};

    // clear requests to the pixel domain
    reg       clear_phase;
    reg [9:0] clear_mask;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_sync_n) begin
            clear_phase <= 1'b0;
            clear_mask <= 10'd0;
        end else if (write_status | write_counter) begin
            clear_phase <= ~clear_phase;
            clear_mask[5:0] <= write_data[5:0] & {6{write_status & write_strobe[0]}};
            clear_mask[9:6] <= {4{write_counter}} & (4'b0001 << write_address[1:0]);
        end
    end

    // read channel
    reg        read_busy;
    reg        read_issued;
    reg        read_valid;
    reg        read_error;
    reg [31:0] read_data;
    reg [9:0]  read_address;
    reg        store_phase;
    wire       read_address_clock;
    wire       read_data_clock;

    assign s_axil_arready = cfg_rst_sync_n & ~read_busy;
    assign s_axil_rvalid = read_valid;
    assign s_axil_rdata = read_data;
    assign s_axil_rresp = {read_error, 1'b0};

    wire read_accept = s_axil_arvalid & s_axil_arready;

    tdp_clock_gate u_read_address_gate (
        .clk       (cfg_clk),
        .enable    (read_accept | ~cfg_rst_sync_n),
        .scan_en   (scan_en),
        .gated_clk (read_address_clock)
    );

    always @(posedge read_address_clock) begin
        if (!cfg_rst_sync_n)
            read_address <= 10'd0;
        else
            read_address <= s_axil_araddr[11:2];
    end

    assign store_read_address = read_address[8:0];

    // pixel side of the crossing
    reg        clear_phase_seen;
    reg        store_phase_seen;
    reg        register_domain_running;
    reg [5:0]  status;
    reg        store_request;
    reg        store_done;
    reg        store_failed;
    reg [31:0] store_data;
    wire       store_data_clock;
    wire [63:0] counter_values;

    // no reset here, so that the end of a pixel reset never looks like a
    // strobe. a register reset clears the phase bits, so strobes are masked
    // until the pixel side has seen that reset end
    always @(posedge clk) begin
        clear_phase_seen <= clear_phase;
        store_phase_seen <= store_phase;
        register_domain_running <= cfg_rst_sync_n;
    end

    wire clear_strobe = (clear_phase ^ clear_phase_seen) & register_domain_running;
    wire store_strobe = (store_phase ^ store_phase_seen) & register_domain_running;
    wire [9:0] clear = clear_mask & {10{clear_strobe}};

    // status bits
    wire [5:0] status_event = {
        event_ends_lost,
        event_merged,
        event_track_ended,
        |event_dropped,
        event_framing_error,
        event_exposure_done
    };

    always @(posedge clk) begin
        if (!px_rst_n)
            status <= 6'd0;
        else
            status <= (status & ~clear[5:0]) | status_event;
    end

    // event counters
    wire [11:0] counter_increment = {
        event_dropped,
        event_candidates,
        2'd0,
        event_framing_error,
        2'd0,
        event_exposure_start
    };

    generate
        for (index = 0; index < 4; index = index + 1) begin : counter
            reg  [15:0] count;
            wire [2:0]  increment = counter_increment[3 * index +: 3];
            wire [16:0] sum = {1'b0, count} + {14'd0, increment};

            // the clear selects after the adder to keep the cfg_clk path short
            always @(posedge clk) begin
                if (!px_rst_n)
                    count <= 16'd0;
                else if (clear[6 + index])
                    count <= {13'd0, increment};
                else if (sum[16])
                    count <= 16'hffff;
                else
                    count <= sum[15:0];
            end

            assign counter_values[16 * index +: 16] = count;
        end
    endgenerate

    // link-store read
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n)
            store_request <= 1'b0;
        else
            store_request <= store_strobe;
    end

    assign store_read_request = store_request;

    // a pixel reset marks the read done and failed, so that a read pending
    // or issued during the reset ends with SLVERR instead of waiting
    always @(posedge clk) begin
        if (!px_rst_n) begin
            store_done <= 1'b1;
            store_failed <= 1'b1;
        end else if (store_strobe) begin
            store_done <= 1'b0;
            store_failed <= 1'b0;
        end else if (store_read_done) begin
            store_done <= 1'b1;
        end
    end

    tdp_clock_gate u_store_data_gate (
        .clk       (clk),
        .enable    (store_read_done | ~px_rst_n),
        .scan_en   (scan_en),
        .gated_clk (store_data_clock)
    );

    always @(posedge store_data_clock) begin
        if (!px_rst_n)
            store_data <= 32'd0;
        else
            store_data <= store_read_data;
    end

    // pixel registers read as their reset values from the cycle the pixel
    // domain enters reset, one clk edge before their synchronous reset lands
    wire [5:0]  status_visible = status & {6{px_rst_n}};
    wire [63:0] counters_visible = counter_values & {64{px_rst_n}};
    wire [6:0]  active_visible = active_tracks & {7{px_rst_n}};
    wire [31:0] list0_visible = list0_info & {32{px_rst_n}};
    wire [31:0] list1_visible = list1_info & {32{px_rst_n}};
    wire [6:0]  track_slots = TRACKS;

    // read data
    reg [31:0] read_value;

    always @(*) begin
        case (read_address)
            ADDRESS_ID:             read_value = IDENTITY;
            ADDRESS_STATUS:         read_value = {23'd0, ~px_rst_n, 2'd0, status_visible};
            ADDRESS_IRQ_ENABLE:     read_value = {26'd0, irq_enable};
            ADDRESS_FILTER_COEF:    read_value = {8'd0, staging_coef_k, staging_coef_e, staging_coef_c};
            ADDRESS_THRESHOLD:      read_value = {12'd0, staging_threshold};
            ADDRESS_GATE:           read_value = {24'd0, staging_gate};
            ADDRESS_TRACK_CONFIG:   read_value = {18'd0, staging_seed_tolerance, 1'b0, staging_miss_limit, 1'b0, staging_beta, 2'd0, staging_alpha};
            ADDRESS_HYPOTHESES:     read_value = staging_hypotheses;
            ADDRESS_COMMITTED:      read_value = {28'd0, committed_generation};
            ADDRESS_EXPOSURES:      read_value = {16'd0, counters_visible[15:0]};
            ADDRESS_FRAMING_ERRORS: read_value = {16'd0, counters_visible[31:16]};
            ADDRESS_CANDIDATES:     read_value = {16'd0, counters_visible[47:32]};
            ADDRESS_DROPPED:        read_value = {16'd0, counters_visible[63:48]};
            ADDRESS_TRACKS:         read_value = {9'd0, track_slots, 9'd0, active_visible};
            ADDRESS_LIST0_INFO:     read_value = list0_visible;
            ADDRESS_LIST1_INFO:     read_value = list1_visible;
            default:                read_value = 32'd0;
        endcase
    end

    // a register read waits while a write is performed, so that a write and
    // a read that arrive together complete in that order
    wire store_window = read_address[9];
    wire read_waiting = read_busy & ~read_valid;
    wire register_capture = read_waiting & ~store_window & ~write_perform;
    wire store_issue = read_waiting & store_window & ~read_issued;
    wire store_capture = read_waiting & store_window & read_issued & store_done;
    wire read_capture = register_capture | store_capture;

    always @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            read_busy <= 1'b0;
            read_issued <= 1'b0;
            read_valid <= 1'b0;
        end else if (read_valid & s_axil_rready) begin
            read_busy <= 1'b0;
            read_issued <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            if (read_accept)
                read_busy <= 1'b1;
            if (store_issue)
                read_issued <= 1'b1;
            if (read_capture)
                read_valid <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_sync_n)
            store_phase <= 1'b0;
        else if (store_issue)
            store_phase <= ~store_phase;
    end

    tdp_clock_gate u_read_data_gate (
        .clk       (cfg_clk),
        .enable    (read_capture | ~cfg_rst_sync_n),
        .scan_en   (scan_en),
        .gated_clk (read_data_clock)
    );

    always @(posedge read_data_clock or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n) begin
            read_data <= 32'd0;
            read_error <= 1'b0;
        end else if (store_window) begin
            read_data <= store_data;
            read_error <= store_failed;
        end else begin
            read_data <= read_value;
            read_error <= 1'b0;
        end
    end

    // interrupt
    reg irq_level;

    always @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
        if (!cfg_rst_sync_n)
            irq_level <= 1'b0;
        else
            irq_level <= |(status_visible & irq_enable);
    end

    assign irq = irq_level;

endmodule
