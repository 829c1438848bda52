module tdp_report (
    input  wire        clk,
    input  wire        px_rst_n,

    input  wire [1:0]  report_write,
    input  wire [31:0] report_data0,
    input  wire [31:0] report_data1,
    input  wire [1:0]  report_last,
    output wire [5:0]  report_space,

    output reg         trk_valid,
    input  wire        trk_ready,
    output reg  [31:0] trk_data,
    output reg         trk_last
);

    reg  [32:0] memory_even [0:15];
    reg  [32:0] memory_odd  [0:15];
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [5:0]  stored;

    wire        load = (stored != 6'd0) && (!trk_valid || trk_ready);
    wire        taken = trk_valid && trk_ready;
    wire [1:0]  written = {1'b0, report_write[0]} + {1'b0, report_write[1]};

    // the late trk_ready only selects between counts formed ahead
    wire [5:0]  stored_more = stored + {4'd0, written};
    wire [5:0]  stored_less = stored_more - 6'd1;

    // the output register counts as one of the 32 words
    assign report_space = 6'd32 - stored - {5'd0, trk_valid};

    // two banks give each stored word a single source
    wire        swap = write_pointer[0];
    wire [32:0] even_word = swap ? {report_last[1], report_data1} : {report_last[0], report_data0};
    wire [32:0] odd_word = swap ? {report_last[0], report_data0} : {report_last[1], report_data1};
    wire        even_write = swap ? report_write[1] : report_write[0];
    wire        odd_write = swap ? report_write[0] : report_write[1];
    wire [3:0]  even_row = write_pointer[4:1] + {3'd0, swap};
    wire [3:0]  odd_row = write_pointer[4:1];
    wire [32:0] head_word = read_pointer[0] ? memory_odd[read_pointer[4:1]] : memory_even[read_pointer[4:1]];

    always @(posedge clk) begin
        if (even_write)
            memory_even[even_row] <= even_word;
        if (odd_write)
            memory_odd[odd_row] <= odd_word;
    end

    // pointers and fill
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            stored <= 6'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, written};
            if (load)
                read_pointer <= read_pointer + 5'd1;
            stored <= load ? stored_less : stored_more;
        end
    end

    // stream register
    always @(posedge clk or negedge px_rst_n) begin
        if (!px_rst_n) begin
            trk_valid <= 1'b0;
            trk_data <= 32'd0;
            trk_last <= 1'b0;
        end else if (load) begin
            trk_valid <= 1'b1;
            trk_data <= head_word[31:0];
            trk_last <= head_word[32];
        end else if (taken) begin
            trk_valid <= 1'b0;
        end
    end

endmodule
