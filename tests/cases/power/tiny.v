module pucch_rx(clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tready, scan_en, scan_in, scan_out);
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
  wire toggle;
  wire low;

  DFFHQNx1_ASAP7_75t_L divider (.CLK(clk), .D(toggle), .QN(toggle));
  TIELOx1_ASAP7_75t_L tie (.L(low));
  assign s_axis_tready = low;
  assign m_axis_tdata = 64'h0;
  assign m_axis_tvalid = low;
  assign m_axis_tlast = low;
  assign m_axis_tuser = low;
  assign scan_out = 8'h0;
endmodule
