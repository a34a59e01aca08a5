`timescale 1ns/1ps

module pucch_rx_tb;

  localparam int OP_BEAT = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_DRAIN = 2;
  localparam int OP_RESET = 3;
  localparam int OP_MARK = 4;
  localparam int OP_READY = 5;
  localparam int OP_HOLD = 6;

  localparam int TRIGGER_STREAM = 0;
  localparam int TRIGGER_EGRESS = 1;
  localparam int TRIGGER_HOLD = 2;

  localparam int MARK_STALL_BEGIN = 1;
  localparam int MARK_STALL_END = 2;
  localparam int MARK_IDLE_BEGIN = 3;
  localparam int MARK_IDLE_END = 4;

  localparam int NO_LIMIT = 32'hFFFF_FFFF;
  localparam int WAIT_LIMIT = 20000;
  localparam int TRIGGER_LIMIT = 5000;
  localparam int SHOWN_MISMATCHES = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // run settings
  string test_name = "";
  real period_ns = 0.941;
  int watchdog_cycles = 100000;
  int stall_limit = NO_LIMIT;
  int measure_first = 0;
  int measure_last = 0;
  int measure_limit = NO_LIMIT;

  // case contents
  int stim_op[$];
  int stim_argument[$];
  logic [63:0] stim_word[$];
  logic [63:0] ack_word[$];
  int ack_segment[$];
  logic [63:0] result_word[$];
  bit result_last[$];
  int result_need[$];
  int result_segment[$];
  int final_segment = 0;

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit sync_first = 1'b1;
  bit sync_second = 1'b1;
  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  bit reset_request = 1'b0;
  int reset_trigger = 0;
  int reset_length = 0;
  int reset_left = 0;
  int reset_wait = 0;
  bit hold_egress = 1'b0;
  int egress_hold_left = 0;
  bit first_after_reset = 1'b0;
  int segment = -1;
  int ack_position = 0;
  int result_position = 0;
  int segment_acks = 0;
  int segment_results = 0;
  bit packet_open = 1'b0;
  bit packet_user = 1'b0;
  bit result_open = 1'b0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  bit held_user = 1'b0;
  bit held_last = 1'b0;
  int ready_percent = 100;
  int ready_hold = 1;
  int ready_count = 0;
  bit ready_draw = 1'b1;
  logic [31:0] lfsr = 32'h1D87_2B41;
  real header_ns[int];
  longint header_cycle[int];

  // ingress figures
  bit stall_window = 1'b0;
  bit stall_seen = 1'b0;
  int stall_cycles = 0;
  int longest_stall = 0;
  int longest_stall_packet = 0;
  int longest_stall_beat = 0;
  bit data_packet = 1'b0;
  bit ingress_open = 1'b0;
  int ingress_beats = 0;
  int ingress_packets = 0;
  int packet_beat = 0;
  int ingress_cut = 0;
  real idle_begin_ns = -1.0;
  real idle_end_ns = -1.0;
  int driver_segment = -1;

  function automatic void mismatch(input string text);
    errors++;
    if (errors <= SHOWN_MISMATCHES) begin
      $display("MISMATCH %s: cycle %0d, %s", test_name, cycle, text);
    end
  endfunction

  function automatic bit segment_done();
    bit acks_done;
    bit results_done;
    acks_done = ack_position >= ack_word.size() || ack_segment[ack_position] != segment;
    results_done = result_position >= result_word.size() || result_segment[result_position] != segment;
    return acks_done && results_done && !packet_open;
  endfunction

  function automatic bit segment_reached(input int acks, input int results);
    return segment_acks >= acks && segment_results >= results && !packet_open;
  endfunction

  task automatic finish_run(input string reason);
    real uci_cycles;
    string prefix;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    prefix = (test_name == "workload") ? "" : {test_name, "_"};
    if (reason != "") begin
      mismatch(reason);
    end
    $display("run %s: %0d cycles, %0d acknowledgements and %0d results in the last segment, %0d ingress beats",
             test_name, cycle, segment_acks, segment_results, ingress_beats);
    $display("FIGURE cycles %0d", cycle);
    $display("longest ingress stall %0d cycles, at packet %0d beat %0d", longest_stall, longest_stall_packet,
             longest_stall_beat);
    if (stall_seen) begin
      $display("FIGURE %sstall_cycles %0d", prefix, stall_cycles);
      if (stall_limit != NO_LIMIT && stall_cycles > stall_limit) begin
        mismatch($sformatf("%0d ingress stall cycles during data, limit %0d", stall_cycles, stall_limit));
      end
    end
    if (measure_last > measure_first) begin
      if (header_cycle.exists(measure_first) && header_cycle.exists(measure_last)) begin
        uci_cycles = real'(header_cycle[measure_last] - header_cycle[measure_first]) / real'(measure_last - measure_first);
        $display("FIGURE %suci_cycles %0.2f", prefix, uci_cycles);
        if (test_name == "workload") begin
          $display("FIGURE load_start_ns %0.1f", header_ns[measure_first]);
          $display("FIGURE load_end_ns %0.1f", header_ns[measure_last]);
        end
        if (measure_limit != NO_LIMIT && uci_cycles > real'(measure_limit)) begin
          mismatch($sformatf("%0.2f cycles per UCI, limit %0d", uci_cycles, measure_limit));
        end
      end else begin
        mismatch("results for the cycles per UCI are missing");
      end
    end
    if (idle_begin_ns >= 0.0 && idle_end_ns >= 0.0) begin
      $display("FIGURE idle_start_ns %0.1f", idle_begin_ns);
      $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    end
`ifdef PUCCH_RX_RTL
    report_internal_checks();
`endif
    if (errors > 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic bit blank(input string line);
    for (int index = 0; index < line.len(); index++) begin
      if (!(line[index] inside {" ", "\t", "\n", "\r"})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // case files
  task automatic load_case();
    int file;
    string line;
    int fields;
    int op;
    int argument;
    logic [63:0] word;
    int kind;
    int part;
    int last;
    int need;
    bit header_read = 1'b0;

    if (test_name == "") begin
      finish_run("no +test=NAME given");
      return;
    end
    file = $fopen({"tests/cases/", test_name, ".stim"}, "r");
    if (file == 0) begin
      finish_run({"cannot read tests/cases/", test_name, ".stim"});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (!header_read) begin
        fields = $sscanf(line, "%h %h %h %h %h", watchdog_cycles, stall_limit, measure_first, measure_last, measure_limit);
        header_read = fields == 5;
        if (!header_read) begin
          finish_run("bad header line in the stimulus");
          return;
        end
        continue;
      end
      fields = $sscanf(line, "%h %h %h", op, argument, word);
      if (fields != 3) begin
        if (!blank(line)) begin
          finish_run({"bad stimulus line: ", line});
          return;
        end
        continue;
      end
      stim_op.push_back(op);
      stim_argument.push_back(argument);
      stim_word.push_back(word);
    end
    $fclose(file);

    file = $fopen({"tests/cases/", test_name, ".expect"}, "r");
    if (file == 0) begin
      finish_run({"cannot read tests/cases/", test_name, ".expect"});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h", kind, part, last, need, word);
      if (fields != 5) begin
        if (!blank(line)) begin
          finish_run({"bad expected line: ", line});
          return;
        end
        continue;
      end
      if (part > final_segment) begin
        final_segment = part;
      end
      if (kind == 0) begin
        ack_word.push_back(word);
        ack_segment.push_back(part);
      end else begin
        result_word.push_back(word);
        result_last.push_back(last != 0);
        result_need.push_back(need);
        result_segment.push_back(part);
      end
    end
    $fclose(file);
    if (stim_op.size() == 0 || ack_word.size() == 0) begin
      finish_run("empty case files");
    end
  endtask

  // clock
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reset synchronizer as seen from the ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // egress, port checks and reset control
  always @(negedge clk) begin
    bit in_reset;
    bit ready;
    in_reset = !sync_second;

    // reset window
    if (in_reset && !reset_seen) begin
      reset_seen = 1'b1;
      armed = 1'b1;
      hold_egress = 1'b0;
      segment++;
      while (ack_position < ack_word.size() && ack_segment[ack_position] < segment) begin
        ack_position++;
      end
      while (result_position < result_word.size() && result_segment[result_position] < segment) begin
        result_position++;
      end
      segment_acks = 0;
      segment_results = 0;
      packet_open = 1'b0;
      result_open = 1'b0;
      held_valid = 1'b0;
    end
    first_after_reset = !in_reset && reset_seen;
    if (first_after_reset) begin
      reset_seen = 1'b0;
      if (!s_axis_tready) begin
        mismatch("s_axis_tready low in the first cycle after reset");
      end
    end
    if (in_reset && armed) begin
      if (s_axis_tready) begin
        mismatch("s_axis_tready high during reset");
      end
      if (m_axis_tvalid) begin
        mismatch("m_axis_tvalid high during reset");
      end
    end

    // egress ready
    if (ready_count == 0) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      ready_draw = (lfsr % 100) < ready_percent;
      ready_count = ready_hold;
    end
    ready_count--;
    if (egress_hold_left > 0) begin
      egress_hold_left--;
    end
    if (in_reset || first_after_reset) begin
      ready = 1'b1;
    end else if (hold_egress || egress_hold_left > 0) begin
      ready = 1'b0;
    end else if (reset_request && reset_trigger == TRIGGER_EGRESS) begin
      // take acknowledgements and one result header, then hold the result open for the reset
      ready = m_axis_tuser || !packet_open;
    end else begin
      ready = ready_draw;
    end
    m_axis_tready = ready;

    // egress beats
    if (armed && !in_reset) begin
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tuser !== held_user
                         || m_axis_tlast !== held_last)) begin
        mismatch($sformatf("egress beat %h changed or withdrawn before its transfer", held_data));
      end
      if (m_axis_tvalid && ready) begin
        take_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end
      held_valid = m_axis_tvalid && !ready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
    end

    // reset control
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
      end
    end
    if (reset_request) begin
      if (reset_trigger != TRIGGER_EGRESS || result_open) begin
        reset_request = 1'b0;
        rst_n = 1'b0;
        $display("reset at cycle %0d for %0d cycles, egress packet open %0d, ingress packet cut after beat %0d",
                 cycle, reset_length, packet_open, ingress_cut);
        reset_left = reset_length;
        hold_egress = reset_trigger == TRIGGER_EGRESS;
      end else if (++reset_wait > TRIGGER_LIMIT) begin
        finish_run("no egress result packet was open to cut by a reset");
      end
    end

    if (cycle > watchdog_cycles) begin
      finish_run($sformatf("watchdog after %0d cycles", cycle));
    end
  end

  task automatic take_beat(input logic [63:0] data, input bit user, input bit last);
    if (packet_open && user != packet_user) begin
      mismatch($sformatf("m_axis_tuser changed inside a packet at beat %h", data));
    end
    if (user) begin
      if (ack_position >= ack_word.size() || ack_segment[ack_position] != segment) begin
        mismatch($sformatf("unexpected acknowledgement %h in segment %0d", data, segment));
      end else begin
        if (data !== ack_word[ack_position] || !last) begin
          mismatch($sformatf("acknowledgement %0d of segment %0d: got %h last %0d, expected %h last 1",
                             segment_acks, segment, data, last, ack_word[ack_position]));
        end
        ack_position++;
      end
      segment_acks++;
    end else begin
      if (result_position >= result_word.size() || result_segment[result_position] != segment) begin
        mismatch($sformatf("unexpected result beat %h in segment %0d", data, segment));
      end else begin
        if (!packet_open) begin
          if (segment_acks < result_need[result_position]) begin
            mismatch($sformatf("result %0d of segment %0d left after %0d acknowledgements, needs %0d first",
                               segment_results, segment, segment_acks, result_need[result_position]));
          end
          if (segment == final_segment) begin
            header_cycle[segment_results] = cycle;
            header_ns[segment_results] = $realtime;
          end
        end
        if (data !== result_word[result_position] || last != result_last[result_position]) begin
          mismatch($sformatf("result %0d of segment %0d: got %h last %0d, expected %h last %0d",
                             segment_results, segment, data, last, result_word[result_position],
                             result_last[result_position]));
        end
        result_position++;
      end
      if (last) begin
        segment_results++;
      end
    end
    packet_open = !last;
    packet_user = user;
    result_open = !last && !user;
    if (errors > SHOWN_MISMATCHES) begin
      finish_run("too many mismatches");
    end
  endtask

`ifdef PUCCH_RX_RTL
  // dmrs handshake from ingress to channel estimation
  // Only tb/run.sh defines PUCCH_RX_RTL. Sign-off rejects references into dut and also runs this bench on flat
  // netlists, where these names do not exist.
  bit dmrs_arriving_symbol = 1'b0;
  bit dmrs_symbol = 1'b0;
  bit dmrs_waiting = 1'b0;
  bit dmrs_moved = 1'b0;
  int dmrs_wait = 0;

  always @(negedge clk) begin
    int subcarrier;
    subcarrier = 3 * int'(dut.pilot_index) + 1;

    if (dut.rst) begin
      dmrs_waiting = 1'b0;
    end else begin
      if (dut.pilot_valid && !dmrs_waiting) begin
        dmrs_symbol = dmrs_arriving_symbol;
        dmrs_moved = 1'b0;
        dmrs_wait = 0;
      end

      if (dut.pilot_valid && dut.pilot_ready && dut.pilot_symbol !== dmrs_symbol) begin
        mismatch($sformatf("DMRS RE on PRB %0d subcarrier %0d handed over with symbol %0d, its beats arrived in symbol %0d",
                           dut.pilot_prb, subcarrier, dut.pilot_symbol, dmrs_symbol));
      end

      // a symbol that ends while its DMRS RE waits is the case that a reloading pilot_symbol gets wrong
      if (dut.pilot_valid && !dut.pilot_ready) begin
        dmrs_wait++;
        if (dut.ingress.symbol !== dmrs_symbol && !dmrs_moved) begin
          dmrs_moved = 1'b1;
          mismatch($sformatf("DMRS RE on PRB %0d subcarrier %0d of symbol %0d waits %0d cycles while the symbol counter moves to %0d",
                             dut.pilot_prb, subcarrier, dmrs_symbol, dmrs_wait, dut.ingress.symbol));
        end
      end
      dmrs_waiting = dut.pilot_valid && !dut.pilot_ready;

      // first beat of a DMRS RE
      if (dut.ingress.step && !dut.ingress.half && dut.ingress.pilot_position) begin
        dmrs_arriving_symbol = dut.ingress.symbol;
      end
    end
  end

  // scrambling states at combine's load
  // pucch_regs registers the states a cycle behind combine's index, which is correct only while the index and
  // its entry stay unchanged before each load. The states are compared with the entry in every cycle whose
  // rising edge loads them into combine's running states.
  int scrambling_loads = 0;

  always @(negedge clk) begin
    logic [3:0] context_index;
    context_index = dut.regs.scrambling_context;
    if (armed && !dut.rst && (dut.combine.clock_enable || scan_en) && dut.combine.fetch_return
        && dut.combine.record_start) begin
      scrambling_loads++;
      if (dut.regs.scrambling_state0 !== dut.regs.context_scrambling0[context_index]
          || dut.regs.scrambling_state1 !== dut.regs.context_scrambling1[context_index]) begin
        mismatch($sformatf("combine loads scrambling states %h %h for context %0d, whose entry holds %h %h",
                           dut.regs.scrambling_state0, dut.regs.scrambling_state1, context_index,
                           dut.regs.context_scrambling0[context_index], dut.regs.context_scrambling1[context_index]));
      end
    end
  end

  function automatic void report_internal_checks();
    $display("checked %0d scrambling state loads", scrambling_loads);
    if (scrambling_loads == 0) begin
      mismatch("no scrambling state load was checked");
    end
  endfunction
`endif

  // ingress
  task automatic send_beat(input logic [63:0] data, input int argument);
    int gap;
    bit accepted;
    int stalled;
    gap = argument >>> 2;
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    if (!ingress_open) begin
      data_packet = !argument[0];
    end
    s_axis_tdata = data;
    s_axis_tuser = argument[0];
    s_axis_tlast = argument[1];
    s_axis_tvalid = 1'b1;
    stalled = 0;
    do begin
      accepted = s_axis_tready;
      if (!accepted && sync_second) begin
        stalled++;
        if (stalled > longest_stall) begin
          longest_stall = stalled;
          longest_stall_packet = ingress_packets;
          longest_stall_beat = packet_beat;
        end
      end
      if (!accepted && sync_second && stall_window && data_packet) begin
        stall_cycles++;
        if (stall_cycles <= SHOWN_MISMATCHES) begin
          $display("stall at cycle %0d, ingress packet %0d beat %0d", cycle, ingress_packets, packet_beat);
        end
      end
      @(negedge clk);
    end while (!accepted);
    ingress_beats++;
    packet_beat++;
    if (argument[1]) begin
      ingress_packets++;
      packet_beat = 0;
    end
    ingress_open = !argument[1];
  endtask

  task automatic wait_cycles(input int count);
    s_axis_tvalid = 1'b0;
    repeat (count) @(negedge clk);
  endtask

  task automatic start_reset(input int argument);
    int waited;
    reset_trigger = argument >>> 16;
    reset_length = argument & 16'hFFFF;
    reset_wait = 0;
    driver_segment++;
    ingress_cut = packet_beat;
    ingress_open = 1'b0;
    packet_beat = 0;
    if (reset_trigger != TRIGGER_STREAM) begin
      s_axis_tvalid = 1'b0;
    end
    reset_request = 1'b1;
    if (reset_trigger != TRIGGER_STREAM) begin
      waited = 0;
      while (reset_request || sync_second) begin
        @(negedge clk);
        if (++waited > WAIT_LIMIT) begin
          finish_run("reset did not take effect");
        end
      end
    end
  endtask

  task automatic drain(input int acks, input int results, input bit all);
    int waited;
    s_axis_tvalid = 1'b0;
    waited = 0;
    while (segment != driver_segment || !(all ? segment_done() : segment_reached(acks, results))) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        finish_run($sformatf("egress of segment %0d did not complete", driver_segment));
      end
    end
  endtask

  initial begin
    int index;
    @(negedge clk);
    load_case();
    for (index = 0; index < stim_op.size() && !finished; index++) begin
      case (stim_op[index])
        OP_BEAT: begin
          send_beat(stim_word[index], stim_argument[index]);
        end
        OP_WAIT: begin
          wait_cycles(stim_argument[index]);
        end
        OP_DRAIN: begin
          drain(stim_argument[index], int'(stim_word[index]), 1'b0);
        end
        OP_RESET: begin
          start_reset(stim_argument[index]);
        end
        OP_MARK: begin
          case (stim_argument[index])
            MARK_STALL_BEGIN: begin
              // a throttled egress stalls ingress by design, so it must not count against a stall limit
              if (ready_percent < 100 || egress_hold_left > 0) begin
                finish_run("stall window opened while egress is held or below 100% ready");
              end
              stall_window = 1'b1;
              stall_seen = 1'b1;
            end
            MARK_STALL_END: begin
              stall_window = 1'b0;
            end
            MARK_IDLE_BEGIN: begin
              idle_begin_ns = $realtime;
            end
            MARK_IDLE_END: begin
              idle_end_ns = $realtime;
            end
            default: begin
              finish_run("unknown marker in the stimulus");
            end
          endcase
        end
        OP_READY: begin
          if (stall_window && (stim_argument[index] & 8'hFF) < 100) begin
            finish_run("egress ready below 100% inside a stall window");
          end
          ready_percent = stim_argument[index] & 8'hFF;
          ready_hold = stim_argument[index] >>> 8;
          ready_count = 0;
        end
        OP_HOLD: begin
          if (stall_window) begin
            finish_run("egress hold inside a stall window");
          end
          egress_hold_left = stim_argument[index];
        end
        default: begin
          finish_run("unknown operation in the stimulus");
        end
      endcase
    end

    // completion and a quiet tail
    drain(0, 0, 1'b1);
    repeat (200) @(negedge clk);
    finish_run("");
  end

endmodule
