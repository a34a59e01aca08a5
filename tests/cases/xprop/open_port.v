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
  wire first_stage_n;
  wire first_stage;
  wire rst;
  wire run;
  wire ready;
  wire ready_n;
  wire pending;
  wire pending_held;
  wire pending_next_n;
  wire load_n;
  wire item;
  wire item_next;
  wire item_next_n;
  wire any;

  // reset synchronizer
  DFFHQNx1_ASAP7_75t_L sync_first (.CLK(clk), .D(rst_n), .QN(first_stage_n));
  INVx1_ASAP7_75t_L sync_inverter (.A(first_stage_n), .Y(first_stage));
  DFFHQNx1_ASAP7_75t_L sync_second (.CLK(clk), .D(first_stage), .QN(rst));
  INVx1_ASAP7_75t_L run_inverter (.A(rst), .Y(run));

  // ingress ready
  DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(rst), .QN(ready));
  BUFx2_ASAP7_75t_L ready_buffer (.A(ready), .Y(s_axis_tready));

  // reset status beat
  INVx1_ASAP7_75t_L tready_inverter (.A(m_axis_tready), .Y(ready_n));
  AND2x2_ASAP7_75t_L pending_hold (.A(pending), .B(ready_n), .Y(pending_held));
  NOR2xp33_ASAP7_75t_L pending_set (.A(rst), .B(pending_held), .Y(pending_next_n));
  DFFHQNx1_ASAP7_75t_L pending_flop (.CLK(clk), .D(pending_next_n), .QN(pending));

  // held item, loaded by an ingress beat
  INVx1_ASAP7_75t_L load_inverter (.A(s_axis_tvalid), .Y(load_n));
  AO22x1_ASAP7_75t_L item_select (.A1(s_axis_tvalid), .A2(s_axis_tdata[0]), .B1(load_n), .B2(item), .Y(item_next));
  NAND2xp5_ASAP7_75t_L item_reset (.A(item_next), .B(run), .Y(item_next_n));
  DFFHQNx1_ASAP7_75t_L item_flop (.CLK(clk), .D(item_next_n), .QN(item));

  // egress
  OR2x2_ASAP7_75t_L valid_any (.A(pending), .B(item), .Y(any));
  AND2x2_ASAP7_75t_L valid_gate (.A(any), .B(run), .Y(m_axis_tvalid));
  BUFx2_ASAP7_75t_L last_buffer (.A(pending), .Y(m_axis_tlast));
  BUFx2_ASAP7_75t_L user_buffer (.A(pending), .Y(m_axis_tuser));
  assign m_axis_tdata = 64'h0000_0000_0000_0fff;
  assign scan_out = 8'd0;
endmodule
