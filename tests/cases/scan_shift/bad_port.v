// ----------------------------------------------------------------------
// bad_port.v                  Partition chains with known faults
// ----------------------------------------------------------------------
module oduxc_port (core_clk, ring_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input ring_clk;
 input scan_en;
 input [10:0] scan_in;
 output [10:0] scan_out;

 // chain 0
 SDFHx1_ASAP7_75t_R c0_f0 (.QN(c0_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c0_f1 (.QN(c0_q1), .D(1'b0), .SE(scan_en), .SI(c0_q0), .CLK(core_clk));
 assign scan_out[0] = c0_q1;

 // chain 1
 SDFHx1_ASAP7_75t_R c1_f0 (.QN(c1_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c1_f1 (.QN(c1_q1), .D(1'b0), .SE(scan_en), .SI(c1_q0), .CLK(core_clk));
 assign scan_out[1] = c1_q1;

 // chain 2
 SDFHx1_ASAP7_75t_R c2_f0 (.QN(c2_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .CLK(core_clk));
 TIELOx1_ASAP7_75t_R tie_2 (.L(c2_tie));
 SDFHx1_ASAP7_75t_R c2_f1 (.QN(c2_q1), .D(1'b0), .SE(scan_en), .SI(c2_tie), .CLK(core_clk));
 assign scan_out[2] = c2_q1;

 // chain 3
 SDFHx1_ASAP7_75t_R c3_f0 (.QN(c3_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c3_f1 (.QN(c3_q1), .D(1'b0), .SE(scan_en), .SI(c3_q0), .CLK(core_clk));
 assign scan_out[3] = c3_q1;

 // chain 4
 SDFHx1_ASAP7_75t_R c4_f0 (.QN(c4_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c4_f1 (.QN(c4_q1), .D(1'b0), .SE(scan_en), .SI(c4_q0), .CLK(core_clk));
 INVx1_ASAP7_75t_R c4_inv (.Y(c4_qi), .A(c4_q1));
 assign scan_out[4] = c4_qi;

 // chain 5
 SDFHx1_ASAP7_75t_R c5_f0 (.QN(c5_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c5_f1 (.QN(c5_q1), .D(1'b0), .SE(scan_en), .SI(c5_q0), .CLK(core_clk));
 assign scan_out[5] = c5_q1;

 // chain 6
 SDFHx1_ASAP7_75t_R c6_f0 (.QN(c6_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c6_f1 (.QN(c6_q1), .D(1'b0), .SE(scan_en), .SI(c6_q0), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c6_f2 (.QN(c6_q2), .D(1'b0), .SE(scan_en), .SI(c6_q1), .CLK(core_clk));
 assign scan_out[6] = c6_q2;

 // chain 7
 SDFHx1_ASAP7_75t_R c7_f0 (.QN(c7_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c7_f1 (.QN(c7_q1), .D(1'b0), .SE(scan_en), .SI(c7_q0), .CLK(core_clk));
 assign scan_out[7] = c7_q1;

 // chain 8
 SDFHx1_ASAP7_75t_R c8_f0 (.QN(c8_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c8_f1 (.QN(c8_q1), .D(1'b0), .SE(scan_en), .SI(c8_q0), .CLK(core_clk));
 assign scan_out[8] = c8_q1;

 // chain 9
 SDFHx1_ASAP7_75t_R c9_f0 (.QN(c9_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c9_f1 (.QN(c9_q1), .D(1'b0), .SE(scan_en), .SI(c9_q0), .CLK(core_clk));
 assign scan_out[9] = c9_q1;

 // chain 10
 SDFHx1_ASAP7_75t_R c10_f0 (.QN(c10_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .CLK(core_clk));
 SDFHx1_ASAP7_75t_R c10_f1 (.QN(c10_q1), .D(1'b0), .SE(scan_en), .SI(c10_q0), .CLK(core_clk));
 assign scan_out[10] = c10_q1;
endmodule
