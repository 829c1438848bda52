module stitched (clk, rst_n, test_mode, scan_en, scan_in, scan_out, in0, in1, in2, out0);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input in0;
 input in1;
 input in2;
 output out0;

 wire clock_net;
 wire scan_enable_buffered;
 wire reset_buffered;
 wire q_a;
 wire q_b;
 wire q_c;
 wire data_a;
 wire data_b;
 wire mixed;
 wire spare_chain;
 wire spare_f00_tie_hi;
 wire spare_f00_tie_lo;
 wire spare_f01_tie_hi;
 wire spare_f01_tie_lo;

 sky130_fd_sc_hd__clkbuf_1 clock_root (.A(clk), .X(clock_net));
 sky130_fd_sc_hd__buf_1 scan_enable_buffer (.A(scan_en), .X(scan_enable_buffered));
 sky130_fd_sc_hd__buf_1 reset_buffer (.A(rst_n), .X(reset_buffered));

 sky130_fd_sc_hd__sdfrtp_1 flop_a (.D(data_a), .Q(q_a), .RESET_B(reset_buffered), .SCD(scan_in[0]),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__sdfrtp_1 flop_b (.D(data_b), .Q(q_b), .RESET_B(reset_buffered), .SCD(q_a),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__buf_1 scan_out_buffer (.A(q_b), .X(scan_out[0]));
 sky130_fd_sc_hd__sdfrtp_1 flop_c (.D(mixed), .Q(q_c), .RESET_B(reset_buffered), .SCD(scan_in[1]),
    .SCE(scan_enable_buffered), .CLK(clock_net));

 sky130_fd_sc_hd__xor2_1 data_gate (.A(in0), .B(in1), .X(data_a));
 sky130_fd_sc_hd__and2_1 hold_gate (.A(q_a), .B(in2), .X(data_b));
 sky130_fd_sc_hd__or2_1 mix (.A(q_b), .B(q_c), .X(mixed));
 sky130_fd_sc_hd__buf_1 output_buffer (.A(q_c), .X(out0));

 sky130_fd_sc_hd__conb_1 spare_f00_tie (.HI(spare_f00_tie_hi), .LO(spare_f00_tie_lo));
 sky130_fd_sc_hd__sdfrtp_1 spare_f00_flop_0 (.D(spare_f00_tie_lo), .Q(spare_chain), .RESET_B(spare_f00_tie_hi),
    .SCD(q_c), .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__sdfrtp_1 spare_f00_flop_1 (.D(spare_f00_tie_lo), .Q(scan_out[1]), .RESET_B(spare_f00_tie_hi),
    .SCD(spare_chain), .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__inv_2 spare_f00_inv_0 (.A(spare_f00_tie_lo), .Y());

 sky130_fd_sc_hd__conb_1 spare_f01_tie (.HI(spare_f01_tie_hi), .LO(spare_f01_tie_lo));
 sky130_fd_sc_hd__sdfrtp_1 spare_f01_flop_0 (.D(spare_f01_tie_lo), .Q(), .RESET_B(spare_f01_tie_hi),
    .SCD(spare_f01_tie_lo), .SCE(spare_f01_tie_lo), .CLK(spare_f01_tie_lo));
 sky130_fd_sc_hd__nand2_1 spare_f01_nand_0 (.A(spare_f01_tie_lo), .B(spare_f01_tie_lo), .Y());
endmodule
