module pucch_rx (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tready,
  m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tready, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [63:0] s_axis_tdata;
  input s_axis_tvalid;
  input s_axis_tlast;
  input s_axis_tuser;
  output s_axis_tready;
  output [63:0] m_axis_tdata;
  output m_axis_tvalid;
  output m_axis_tlast;
  output m_axis_tuser;
  input m_axis_tready;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire first_stage_n;
  wire first_stage;
  wire rst;
  wire test_enable;
  wire gated_clk;
  wire [23:0] q;
  wire buffered;
  wire inverted;
  wire out_inverted;

  // reset synchronizer, tie and clock gate
  TIELOx1_ASAP7_75t_L tie (.L(low));
  DFFHQNx1_ASAP7_75t_L sync_first (.CLK(clk), .D(rst_n), .QN(first_stage_n));
  INVx1_ASAP7_75t_L sync_inverter (.A(first_stage_n), .Y(first_stage));
  DFFHQNx1_ASAP7_75t_L sync_second (.CLK(clk), .D(first_stage), .QN(rst));
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(test_enable));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(test_enable), .GCLK(gated_clk));
  TAPCELL_ASAP7_75t_L tap ();

  // chains
  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk), .D(rst), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(gated_clk), .D(q[5]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(clk), .D(q[9]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx2_ASAP7_75t_R flop_1_0 (.CLK(gated_clk), .D(low), .SE(test_enable), .SI(scan_in[1]), .QN(q[3]));
  BUFx2_ASAP7_75t_R link_buffer (.A(q[3]), .Y(buffered));
  SDFHx2_ASAP7_75t_R flop_1_1 (.CLK(clk), .D(q[0]), .SE(scan_en), .SI(buffered), .QN(q[4]));
  SDFHx2_ASAP7_75t_R flop_1_2 (.CLK(clk), .D(q[20]), .SE(scan_en), .SI(q[4]), .QN(q[5]));
  SDFHx3_ASAP7_75t_SL flop_2_0 (.CLK(clk), .D(q[1]), .SE(scan_en), .SI(scan_in[2]), .QN(q[6]));
  INVx2_ASAP7_75t_SL link_inverter (.A(q[6]), .Y(inverted));
  SDFHx3_ASAP7_75t_SL flop_2_1 (.CLK(gated_clk), .D(q[2]), .SE(scan_en), .SI(inverted), .QN(q[7]));
  SDFHx3_ASAP7_75t_SL flop_2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[7]), .QN(q[8]));
  SDFHx4_ASAP7_75t_L flop_3_0 (.CLK(clk), .D(q[3]), .SE(scan_en), .SI(scan_in[3]), .QN(q[9]));
  SDFHx4_ASAP7_75t_L flop_3_1 (.CLK(clk), .D(q[17]), .SE(scan_en), .SI(q[9]), .QN(q[10]));
  SDFHx4_ASAP7_75t_L flop_3_2 (.CLK(gated_clk), .D(q[4]), .SE(scan_en), .SI(q[10]), .QN(q[11]));
  SDFHx1_ASAP7_75t_R flop_4_0 (.CLK(clk), .D(q[11]), .SE(scan_en), .SI(scan_in[4]), .QN(q[12]));
  SDFHx1_ASAP7_75t_R flop_4_1 (.CLK(clk), .D(rst), .SE(scan_en), .SI(q[12]), .QN(q[13]));
  SDFHx1_ASAP7_75t_R flop_4_2 (.CLK(clk), .D(q[6]), .SE(scan_en), .SI(q[13]), .QN(q[14]));
  SDFHx2_ASAP7_75t_L flop_5_0 (.CLK(gated_clk), .D(q[7]), .SE(scan_en), .SI(scan_in[5]), .QN(q[15]));
  SDFHx2_ASAP7_75t_L flop_5_1 (.CLK(gated_clk), .D(q[8]), .SE(scan_en), .SI(q[15]), .QN(q[16]));
  SDFHx2_ASAP7_75t_L flop_5_2 (.CLK(gated_clk), .D(q[12]), .SE(scan_en), .SI(q[16]), .QN(q[17]));
  SDFHx1_ASAP7_75t_SL flop_6_0 (.CLK(clk), .D(q[13]), .SE(scan_en), .SI(scan_in[6]), .QN(q[18]));
  SDFHx1_ASAP7_75t_SL flop_6_1 (.CLK(clk), .D(q[14]), .SE(scan_en), .SI(q[18]), .QN(q[19]));
  SDFHx1_ASAP7_75t_SL flop_6_2 (.CLK(clk), .D(q[15]), .SE(scan_en), .SI(q[19]), .QN(q[20]));
  SDFHx1_ASAP7_75t_L flop_7_0 (.CLK(clk), .D(q[16]), .SE(scan_en), .SI(scan_in[7]), .QN(q[21]));
  SDFHx1_ASAP7_75t_L flop_7_1 (.CLK(gated_clk), .D(q[18]), .SE(scan_en), .SI(q[21]), .QN(q[22]));
  SDFHx1_ASAP7_75t_L flop_7_2 (.CLK(clk), .D(q[19]), .SE(scan_en), .SI(q[22]), .QN(q[23]));

  // chain ends
  assign scan_out[0] = q[2];
  BUFx2_ASAP7_75t_L out_buffer (.A(q[5]), .Y(scan_out[1]));
  assign scan_out[2] = q[8];
  INVx1_ASAP7_75t_L out_inverter (.A(q[11]), .Y(out_inverted));
  assign scan_out[3] = out_inverted;
  assign scan_out[4] = q[14];
  assign scan_out[5] = q[17];
  AND2x2_ASAP7_75t_L out_gate_6 (.A(q[20]), .B(rst), .Y(scan_out[6]));
  assign scan_out[7] = q[23];

  // functional outputs
  assign s_axis_tready = low;
  assign m_axis_tdata = 64'd0;
  assign m_axis_tvalid = low;
  assign m_axis_tlast = low;
  assign m_axis_tuser = low;
endmodule
