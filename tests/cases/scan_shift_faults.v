// ============================================================================
// scan_shift_faults.v    Sixteen short scan chains with three planted faults
// ============================================================================

module ctx_cache (core_clk, ctl_clk, scan_en, scan_in, scan_out);

  input core_clk;
  input ctl_clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire [15:0] first_q;
  wire [15:0] second_q;
  wire open_q;

  SDFHx1_ASAP7_75t_R first_0 (.CLK(core_clk), .D(second_q[0]), .SE(scan_en), .SI(scan_in[0]), .QN(first_q[0]));
  SDFHx1_ASAP7_75t_R second_0 (.CLK(core_clk), .D(second_q[0]), .SE(scan_en), .SI(first_q[0]), .QN(second_q[0]));
  assign scan_out[0] = second_q[0];

  // Planted fault: chain 1 never reaches its output
  SDFHx1_ASAP7_75t_R first_1 (.CLK(core_clk), .D(second_q[1]), .SE(scan_en), .SI(scan_in[1]), .QN(first_q[1]));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(core_clk), .D(second_q[1]), .SE(scan_en), .SI(first_q[1]), .QN(open_q));
  TIELOx1_ASAP7_75t_R tie_1 (.L(scan_out[1]));

  // Planted fault: the second flop of chain 2 does not shift
  SDFHx1_ASAP7_75t_R first_2 (.CLK(core_clk), .D(second_q[2]), .SE(scan_en), .SI(scan_in[2]), .QN(first_q[2]));
  SDFHx1_ASAP7_75t_R second_2 (.CLK(core_clk), .D(second_q[2]), .SE(1'b0), .SI(first_q[2]), .QN(second_q[2]));
  assign scan_out[2] = second_q[2];

  SDFHx1_ASAP7_75t_R first_3 (.CLK(core_clk), .D(second_q[3]), .SE(scan_en), .SI(scan_in[3]), .QN(first_q[3]));
  SDFHx1_ASAP7_75t_R second_3 (.CLK(core_clk), .D(second_q[3]), .SE(scan_en), .SI(first_q[3]), .QN(second_q[3]));
  assign scan_out[3] = second_q[3];

  SDFHx1_ASAP7_75t_R first_4 (.CLK(core_clk), .D(second_q[4]), .SE(scan_en), .SI(scan_in[4]), .QN(first_q[4]));
  SDFHx1_ASAP7_75t_R second_4 (.CLK(core_clk), .D(second_q[4]), .SE(scan_en), .SI(first_q[4]), .QN(second_q[4]));
  assign scan_out[4] = second_q[4];

  SDFHx1_ASAP7_75t_R first_5 (.CLK(core_clk), .D(second_q[5]), .SE(scan_en), .SI(scan_in[5]), .QN(first_q[5]));
  SDFHx1_ASAP7_75t_R second_5 (.CLK(core_clk), .D(second_q[5]), .SE(scan_en), .SI(first_q[5]), .QN(second_q[5]));
  assign scan_out[5] = second_q[5];

  SDFHx1_ASAP7_75t_R first_6 (.CLK(core_clk), .D(second_q[6]), .SE(scan_en), .SI(scan_in[6]), .QN(first_q[6]));
  SDFHx1_ASAP7_75t_R second_6 (.CLK(core_clk), .D(second_q[6]), .SE(scan_en), .SI(first_q[6]), .QN(second_q[6]));
  assign scan_out[6] = second_q[6];

  SDFHx1_ASAP7_75t_R first_7 (.CLK(core_clk), .D(second_q[7]), .SE(scan_en), .SI(scan_in[7]), .QN(first_q[7]));
  SDFHx1_ASAP7_75t_R second_7 (.CLK(core_clk), .D(second_q[7]), .SE(scan_en), .SI(first_q[7]), .QN(second_q[7]));
  assign scan_out[7] = second_q[7];

  SDFHx1_ASAP7_75t_R first_8 (.CLK(core_clk), .D(second_q[8]), .SE(scan_en), .SI(scan_in[8]), .QN(first_q[8]));
  SDFHx1_ASAP7_75t_R second_8 (.CLK(core_clk), .D(second_q[8]), .SE(scan_en), .SI(first_q[8]), .QN(second_q[8]));
  assign scan_out[8] = second_q[8];

  SDFHx1_ASAP7_75t_R first_9 (.CLK(core_clk), .D(second_q[9]), .SE(scan_en), .SI(scan_in[9]), .QN(first_q[9]));
  SDFHx1_ASAP7_75t_R second_9 (.CLK(core_clk), .D(second_q[9]), .SE(scan_en), .SI(first_q[9]), .QN(second_q[9]));
  assign scan_out[9] = second_q[9];

  SDFHx1_ASAP7_75t_R first_10 (.CLK(core_clk), .D(second_q[10]), .SE(scan_en), .SI(scan_in[10]), .QN(first_q[10]));
  SDFHx1_ASAP7_75t_R second_10 (.CLK(core_clk), .D(second_q[10]), .SE(scan_en), .SI(first_q[10]), .QN(second_q[10]));
  assign scan_out[10] = second_q[10];

  SDFHx1_ASAP7_75t_R first_11 (.CLK(core_clk), .D(second_q[11]), .SE(scan_en), .SI(scan_in[11]), .QN(first_q[11]));
  SDFHx1_ASAP7_75t_R second_11 (.CLK(core_clk), .D(second_q[11]), .SE(scan_en), .SI(first_q[11]), .QN(second_q[11]));
  assign scan_out[11] = second_q[11];

  SDFHx1_ASAP7_75t_R first_12 (.CLK(core_clk), .D(second_q[12]), .SE(scan_en), .SI(scan_in[12]), .QN(first_q[12]));
  SDFHx1_ASAP7_75t_R second_12 (.CLK(core_clk), .D(second_q[12]), .SE(scan_en), .SI(first_q[12]), .QN(second_q[12]));
  assign scan_out[12] = second_q[12];

  SDFHx1_ASAP7_75t_R first_13 (.CLK(core_clk), .D(second_q[13]), .SE(scan_en), .SI(scan_in[13]), .QN(first_q[13]));
  SDFHx1_ASAP7_75t_R second_13 (.CLK(core_clk), .D(second_q[13]), .SE(scan_en), .SI(first_q[13]), .QN(second_q[13]));
  assign scan_out[13] = second_q[13];

  SDFHx1_ASAP7_75t_R first_14 (.CLK(core_clk), .D(second_q[14]), .SE(scan_en), .SI(scan_in[14]), .QN(first_q[14]));
  SDFHx1_ASAP7_75t_R second_14 (.CLK(core_clk), .D(second_q[14]), .SE(scan_en), .SI(first_q[14]), .QN(second_q[14]));
  assign scan_out[14] = second_q[14];

  // Planted fault: chain 15 ends on a core_clk flop
  SDFHx1_ASAP7_75t_R first_15 (.CLK(ctl_clk), .D(second_q[15]), .SE(scan_en), .SI(scan_in[15]), .QN(first_q[15]));
  SDFHx1_ASAP7_75t_R second_15 (.CLK(core_clk), .D(second_q[15]), .SE(scan_en), .SI(first_q[15]), .QN(second_q[15]));
  assign scan_out[15] = second_q[15];

endmodule
