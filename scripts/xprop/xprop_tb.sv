module xprop_tb;

  localparam int FIRST_RESET_CYCLES = 16;
  localparam int MINIMUM_RESET_CYCLES = 8;
  localparam int FIRST_RUN_CYCLES = 400;
  localparam int SECOND_RUN_CYCLES = 200;

  // reset takes effect two edges after rst_n falls and the registers hold their reset values one edge later
  localparam int EFFECT_EDGES = 2;
  localparam int KNOWN_EDGES = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int phase = 0;
  int edges_since_fall = 0;
  int edges_since_rise = -1;
  bit checking = 1'b0;
  int unknown_count = 0;
  int blocked_count = 0;
  int status_beats = 0;
  int other_beats = 0;
  bit ready_seen = 1'b0;
  int checked_cycles = 0;

  always @(posedge clk) begin
    edges_since_fall++;
    if (edges_since_rise >= 0) begin
      edges_since_rise++;
    end
  end

  // control outputs: s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "scan_out"};
  int    unknown [OUTPUTS];
  int    first_phase [OUTPUTS];
  int    first_edge [OUTPUTS];
  int    last_phase [OUTPUTS];
  int    last_edge [OUTPUTS];

  task automatic note_unknown(int index, bit is_unknown);
    if (is_unknown) begin
      unknown_count++;
      unknown[index]++;
      if (unknown[index] == 1) begin
        first_phase[index] = phase;
        first_edge[index] = edges_since_fall;
      end
      last_phase[index] = phase;
      last_edge[index] = edges_since_fall;
    end
  endtask

  // outputs are sampled on the falling edge, half a cycle after they change
  always @(negedge clk) begin
    if (checking && edges_since_fall >= KNOWN_EDGES) begin
      checked_cycles++;
      note_unknown(0, $isunknown(s_axis_tready));
      note_unknown(1, $isunknown(m_axis_tvalid));
    end

    // tlast and tuser count only with tvalid, so they are held to known values once the
    // synchronized reset has ended, as is scan_out
    if (checking && edges_since_rise >= 2) begin
      note_unknown(2, $isunknown(m_axis_tlast));
      note_unknown(3, $isunknown(m_axis_tuser));
      note_unknown(4, $isunknown(scan_out));
    end
    if (checking && edges_since_fall >= EFFECT_EDGES && edges_since_rise < 2) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        blocked_count++;
        if (blocked_count <= 20) begin
          $display("XPROP port open in reset: s_axis_tready %b m_axis_tvalid %b in phase %0d, %0d edges after rst_n fell",
                   s_axis_tready, m_axis_tvalid, phase, edges_since_fall);
        end
      end
    end
    if (checking && edges_since_rise >= 2) begin
      if (s_axis_tready === 1'b1) begin
        ready_seen = 1'b1;
      end
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tdata === 64'h0000_0000_0000_0fff) begin
          status_beats++;
        end else begin
          other_beats++;
          $display("XPROP unexpected beat tuser %b tlast %b tdata %h in phase %0d", m_axis_tuser, m_axis_tlast,
                   m_axis_tdata, phase);
        end
      end
    end
  end

  task automatic reset_and_run(int reset_cycles, int run_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    edges_since_fall = 0;
    edges_since_rise = -1;
    checking = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    edges_since_rise = 0;
    status_beats = 0;
    other_beats = 0;
    ready_seen = 1'b0;
    repeat (run_cycles) @(negedge clk);
    #1;
    $display("XPROP phase %0d reset %0d cycles: %0d status beats, %0d other beats, s_axis_tready high %0d",
             phase, reset_cycles, status_beats, other_beats, ready_seen);
    if (status_beats != 1 || other_beats != 0 || !ready_seen) begin
      $display("XPROP sanity failed in phase %0d", phase);
    end
  endtask

  initial begin
    // a few cycles with the state unknown and rst_n high
    repeat (4) @(negedge clk);
    phase = 1;
    reset_and_run(FIRST_RESET_CYCLES, FIRST_RUN_CYCLES);
    phase = 2;
    reset_and_run(MINIMUM_RESET_CYCLES, SECOND_RUN_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("XPROP unknown %s in %0d samples, from edge %0d of phase %0d to edge %0d of phase %0d after rst_n fell",
                 names[index], unknown[index], first_edge[index], first_phase[index], last_edge[index],
                 last_phase[index]);
      end
    end
    $display("XPROP checked %0d cycles, %0d unknown samples, %0d open-port samples in reset", checked_cycles,
             unknown_count, blocked_count);
    $display("XPROP DONE");
    $finish;
  end

endmodule
