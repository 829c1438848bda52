module memory_stand_in (clk, address, data);
 input clk;
 input address;
 output data;
endmodule

module small (clk, rst_n, test_mode, scan_en, scan_in, scan_out, in0, in1, in2, out0);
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
 wire gated_clock;
 wire gate_enable;
 wire scan_enable_buffered;
 wire reset_buffered;
 wire q_a;
 wire q_a_buffered;
 wire q_b;
 wire q_c;
 wire q_d;
 wire q_d_inverted;
 wire product_net;
 wire absorbed;
 wire memory_data;
 wire masked_data;
 wire test_term;
 wire out0_net;
 wire tie_high;
 wire tied_term;
 wire mix_net;
 wire spare_low;

 sky130_fd_sc_hd__clkbuf_1 clock_root (.A(clk), .X(clock_net));
 sky130_fd_sc_hd__sdlclkp_4 clock_gate (.CLK(clock_net), .GATE(gate_enable), .SCE(scan_enable_buffered), .GCLK(gated_clock));
 sky130_fd_sc_hd__buf_1 scan_enable_buffer (.A(scan_en), .X(scan_enable_buffered));
 sky130_fd_sc_hd__buf_1 reset_buffer (.A(rst_n), .X(reset_buffered));

 sky130_fd_sc_hd__sdfrtp_1 flop_a (.D(masked_data), .Q(q_a), .RESET_B(reset_buffered), .SCD(scan_in[0]),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__buf_1 chain_buffer (.A(q_a), .X(q_a_buffered));
 sky130_fd_sc_hd__sdfrtp_1 flop_b (.D(tied_term), .Q(q_b), .RESET_B(reset_buffered), .SCD(q_a_buffered),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__sdfxtp_1 flop_c (.D(product_net), .Q(q_c), .SCD(q_b), .SCE(scan_enable_buffered), .CLK(gated_clock));
 sky130_fd_sc_hd__buf_1 scan_out_buffer (.A(q_c), .X(scan_out[0]));

 sky130_fd_sc_hd__sdfrtp_1 flop_d (.D(mix_net), .Q(q_d), .RESET_B(reset_buffered), .SCD(scan_in[1]),
    .SCE(scan_enable_buffered), .CLK(clock_net));
 sky130_fd_sc_hd__inv_1 chain_inverter (.A(q_d), .Y(q_d_inverted));
 sky130_fd_sc_hd__sdfrtp_1 flop_e (.D(absorbed), .Q(scan_out[1]), .RESET_B(reset_buffered), .SCD(q_d_inverted),
    .SCE(scan_enable_buffered), .CLK(clock_net));

 sky130_fd_sc_hd__and2_1 product (.A(q_b), .B(q_d), .X(product_net));
 sky130_fd_sc_hd__or2_1 absorb (.A(q_b), .B(product_net), .X(absorbed));
 memory_stand_in memory (.clk(clock_net), .address(q_a), .data(memory_data));
 sky130_fd_sc_hd__and2_1 memory_mask (.A(q_a), .B(memory_data), .X(masked_data));
 sky130_fd_sc_hd__and2_1 test_gate (.A(test_mode), .B(in1), .X(test_term));
 sky130_fd_sc_hd__xor2_1 output_xor (.A(scan_out[1]), .B(test_term), .X(out0_net));
 sky130_fd_sc_hd__buf_1 output_buffer (.A(out0_net), .X(out0));
 sky130_fd_sc_hd__nor2_1 enable_logic (.A(in0), .B(q_c), .Y(gate_enable));
 sky130_fd_sc_hd__conb_1 tie (.HI(tie_high), .LO());
 sky130_fd_sc_hd__and2_1 tied_and (.A(in2), .B(tie_high), .X(tied_term));
 sky130_fd_sc_hd__xor2_1 mix (.A(in0), .B(q_c), .X(mix_net));

 sky130_fd_sc_hd__conb_1 spare_tie (.HI(), .LO(spare_low));
 sky130_fd_sc_hd__nand2_1 spare_nand (.A(spare_low), .B(spare_low), .Y());
 sky130_fd_sc_hd__fill_1 filler ();
endmodule
