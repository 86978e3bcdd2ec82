// Two chains of three scan flops, and a spare flop with every input tied low
module scan_case (core_clk, scan_en, test_mode, data, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [5:0] data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire tie_lo;
 wire q0, q1, q2, q3, q4, q5, q1_bar;

 ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(1'b0), .SE(test_mode), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(gated_clk), .D(data[1]), .SE(scan_en), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_R invert (.A(q1), .Y(q1_bar));
 SDFHx2_ASAP7_75t_R flop2 (.CLK(core_clk), .D(data[2]), .SE(scan_en), .SI(q1_bar), .QN(q2));
 BUFx2_ASAP7_75t_R out0 (.A(q2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_SL flop3 (.CLK(core_clk), .D(data[3]), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(core_clk), .D(data[4]), .SE(scan_en), .SI(q3), .QN(q4));
 SDFHx1_ASAP7_75t_R flop5 (.CLK(gated_clk), .D(data[5]), .SE(scan_en), .SI(q4), .QN(q5));
 assign scan_out[1] = q5;

 TIELOx1_ASAP7_75t_R spare_tie (.L(tie_lo));
 SDFHx1_ASAP7_75t_R spare_flop (.CLK(tie_lo), .D(tie_lo), .SE(tie_lo), .SI(tie_lo), .QN());
endmodule
