module spares (clk, rst_n, test_mode, scan_en, scan_in, scan_out, in0, in1, in2, out0);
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
 wire data_b;
 wire nand_out;
 wire spare_q;
 wire toggle_net;
 wire mixed;
 wire spare_s00_tie_hi;
 wire spare_s00_tie_lo;

 sky130_fd_sc_hd__clkbuf_1 clock_root (.A(clk), .X(clock_net));
 sky130_fd_sc_hd__buf_1 scan_enable_buffer (.A(scan_en), .X(scan_enable_buffered));
 sky130_fd_sc_hd__buf_1 reset_buffer (.A(rst_n), .X(reset_buffered));

 sky130_fd_sc_hd__sdfrtp_1 flop_a (.D(nand_out), .Q(q_a), .RESET_B(reset_buffered), .SCD(scan_in[0]),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__sdfrtp_1 flop_b (.D(data_b), .Q(q_b), .RESET_B(reset_buffered), .SCD(q_a),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__buf_1 scan_out_buffer (.A(q_b), .X(scan_out[0]));
 sky130_fd_sc_hd__sdfrtp_1 flop_c (.D(mixed), .Q(scan_out[1]), .RESET_B(reset_buffered), .SCD(scan_in[1]),
    .SCE(scan_enable_buffered), .CLK(clock_net));

 sky130_fd_sc_hd__and2_1 data_gate (.A(q_a), .B(in2), .X(data_b));
 sky130_fd_sc_hd__xor2_1 toggle (.A(spare_q), .B(in1), .X(toggle_net));
 sky130_fd_sc_hd__and2_1 mix (.A(spare_q), .B(q_b), .X(mixed));
 sky130_fd_sc_hd__buf_1 output_buffer (.A(q_b), .X(out0));

 sky130_fd_sc_hd__conb_1 spare_s00_tie (.HI(spare_s00_tie_hi), .LO(spare_s00_tie_lo));
 sky130_fd_sc_hd__nand2_1 spare_s00_nand_0 (.A(q_a), .B(in0), .Y(nand_out));
 sky130_fd_sc_hd__inv_2 spare_s00_inv_0 (.A(spare_s00_tie_lo), .Y());
 sky130_fd_sc_hd__nor2_1 spare_s00_nor_0 (.A(spare_s00_tie_lo), .B(spare_s00_tie_lo), .Y());
 sky130_fd_sc_hd__sdfrtp_1 spare_s00_flop_0 (.D(toggle_net), .Q(spare_q), .RESET_B(spare_s00_tie_hi),
    .SCD(spare_s00_tie_lo), .SCE(spare_s00_tie_lo), .CLK(clock_net));
 sky130_fd_sc_hd__sdfrtp_1 spare_s00_flop_1 (.D(spare_s00_tie_lo), .Q(), .RESET_B(spare_s00_tie_hi),
    .SCD(spare_s00_tie_lo), .SCE(spare_s00_tie_lo), .CLK(spare_s00_tie_lo));
endmodule
