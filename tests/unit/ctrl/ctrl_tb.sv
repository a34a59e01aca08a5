`timescale 1ns / 1ps

module ctrl_tb;

  localparam int MAX_LINES = 1 << 17;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  scan_out;

  logic [68:0] stimulus [0:MAX_LINES-1];
  string       stimulus_path;
  int          gap_percent = 20;
  int          ready_percent = 70;
  longint      cycle = 0;
  longint      last_egress = 0;
  bit          in_reset = 1'b1;
  bit          checking_reset = 1'b0;
  int          reset_edges = 0;
  longint      release_cycle = -1;
  bit          first_after_reset = 1'b0;
  int          beats_sent = 0;

  logic [63:0] packet [$];

  pucch_rx dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // egress monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking_reset) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && (s_axis_tready || m_axis_tvalid)) begin
        $display("ERROR ready or valid high %0d edges into reset", reset_edges);
      end
    end
    if (!in_reset && !checking_reset) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast)
          || $isunknown(m_axis_tuser) || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
        $display("ERROR unknown value on a port at cycle %0d: ready %b valid %b last %b user %b", cycle,
                 s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
    end
    if (m_axis_tvalid && m_axis_tready && !in_reset) begin
      packet.push_back(m_axis_tdata);
      last_egress <= cycle;
      if (m_axis_tlast) begin
        $write("PKT %0d %0d %0d", cycle, m_axis_tuser, packet.size());
        foreach (packet[i]) $write(" %016x", packet[i]);
        $write("\n");
        packet.delete();
      end
    end
    m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
  end

  task automatic apply_reset(bit cut);
    int length;
    length = 8 + $urandom_range(0, 4);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    $display("RESET %0d %0d", cycle, cut);
    if (packet.size() != 0) begin
      $display("PARTIAL %0d", packet.size());
      packet.delete();
    end
    reset_edges = 0;
    checking_reset = 1'b1;
    repeat (length) @(negedge clk);
    checking_reset = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
    first_after_reset = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic wait_quiet(int cycles);
    while (cycle - last_egress < cycles) @(negedge clk);
  endtask

  // beats are driven and tready is looked at on the falling edge, so the value seen is the one the
  // next rising edge samples
  task automatic send_beat(logic [68:0] line);
    if (!first_after_reset) begin
      while ($urandom_range(0, 99) < gap_percent) @(negedge clk);
    end
    s_axis_tdata = line[63:0];
    s_axis_tlast = line[64];
    s_axis_tuser = line[65];
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready) @(negedge clk);
    if (first_after_reset) begin
      $display("READY_AFTER_RESET %0d", cycle - release_cycle + 1);
      first_after_reset = 1'b0;
    end
    @(negedge clk);
    beats_sent++;
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    longint timeout;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("ERROR no +stimulus file");
      $finish;
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    for (int i = 0; i < MAX_LINES; i++) stimulus[i] = {3'd7, 66'd0};
    $readmemh(stimulus_path, stimulus);

    repeat (3) @(posedge clk);
    apply_reset(1'b0);

    for (int i = 0; i < MAX_LINES && stimulus[i][68:66] != 3'd7; i++) begin
      case (stimulus[i][68:66])
        3'd0: send_beat(stimulus[i]);
        3'd1: begin
          @(negedge clk);
          s_axis_tvalid = 1'b0;
          wait_quiet(1500);
          apply_reset(1'b0);
        end
        3'd2: apply_reset(1'b1);
        default: repeat (int'(stimulus[i][31:0])) @(negedge clk);
      endcase
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    wait_quiet(3000);
    $display("DONE %0d beats %0d cycles", beats_sent, cycle);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $finish;
  end

endmodule
