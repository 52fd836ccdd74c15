// ============================================================================
// clock_tree_deep.v    Registers behind an unbalanced chain of clock buffers
// ============================================================================

module clock_tree_deep (core_clk, ctl_clk, scan_en, data_in, data_out);

  input core_clk;
  input ctl_clk;
  input scan_en;
  input data_in;
  output data_out;

  wire [24:0] clock_stage;
  wire near_q;
  wire far_q;
  wire control_q;

  assign clock_stage[0] = core_clk;

  // Planted fault: one register sits 24 buffers down the core clock
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clock_stage[0]), .Y(clock_stage[1]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_stage[1]), .Y(clock_stage[2]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_stage[2]), .Y(clock_stage[3]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_stage[3]), .Y(clock_stage[4]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_stage[4]), .Y(clock_stage[5]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_stage[5]), .Y(clock_stage[6]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_stage[6]), .Y(clock_stage[7]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_stage[7]), .Y(clock_stage[8]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_stage[8]), .Y(clock_stage[9]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_stage[9]), .Y(clock_stage[10]));
  BUFx2_ASAP7_75t_R clock_buffer_10 (.A(clock_stage[10]), .Y(clock_stage[11]));
  BUFx2_ASAP7_75t_R clock_buffer_11 (.A(clock_stage[11]), .Y(clock_stage[12]));
  BUFx2_ASAP7_75t_R clock_buffer_12 (.A(clock_stage[12]), .Y(clock_stage[13]));
  BUFx2_ASAP7_75t_R clock_buffer_13 (.A(clock_stage[13]), .Y(clock_stage[14]));
  BUFx2_ASAP7_75t_R clock_buffer_14 (.A(clock_stage[14]), .Y(clock_stage[15]));
  BUFx2_ASAP7_75t_R clock_buffer_15 (.A(clock_stage[15]), .Y(clock_stage[16]));
  BUFx2_ASAP7_75t_R clock_buffer_16 (.A(clock_stage[16]), .Y(clock_stage[17]));
  BUFx2_ASAP7_75t_R clock_buffer_17 (.A(clock_stage[17]), .Y(clock_stage[18]));
  BUFx2_ASAP7_75t_R clock_buffer_18 (.A(clock_stage[18]), .Y(clock_stage[19]));
  BUFx2_ASAP7_75t_R clock_buffer_19 (.A(clock_stage[19]), .Y(clock_stage[20]));
  BUFx2_ASAP7_75t_R clock_buffer_20 (.A(clock_stage[20]), .Y(clock_stage[21]));
  BUFx2_ASAP7_75t_R clock_buffer_21 (.A(clock_stage[21]), .Y(clock_stage[22]));
  BUFx2_ASAP7_75t_R clock_buffer_22 (.A(clock_stage[22]), .Y(clock_stage[23]));
  BUFx2_ASAP7_75t_R clock_buffer_23 (.A(clock_stage[23]), .Y(clock_stage[24]));

  DFFHQNx1_ASAP7_75t_R near_flop (.CLK(core_clk), .D(data_in), .QN(near_q));
  DFFHQNx1_ASAP7_75t_R far_flop (.CLK(clock_stage[24]), .D(near_q), .QN(far_q));
  DFFHQNx1_ASAP7_75t_R control_flop (.CLK(ctl_clk), .D(far_q), .QN(control_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(control_q), .Y(data_out));

endmodule
