module pucch_regs #(
  parameter int CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         activity_in,
  output logic         activity,

  input  logic         config_valid,
  output logic         config_ready,
  input  logic [63:0]  config_data,
  input  logic         config_first,
  input  logic         config_last,
  output logic         config_pending,

  output logic         queue_empty,
  output logic         queue_placeholder,
  output logic [7:0]   queue_tag,
  output logic [3:0]   queue_context,
  output logic [3:0]   queue_prb_last,
  output logic         queue_two_symbols,
  output logic         queue_hopping,
  output logic [3:0]   queue_k,
  output logic [3:0]   queue_load_shift,
  output logic [11:0]  queue_load_floor,
  output logic [4:0]   queue_soft_shift,
  input  logic         queue_pop,
  output logic         overflow_pending,
  input  logic         overflow_take,

  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [7:0]   ack_tag,
  output logic [7:0]   ack_status,
  output logic [2:0]   ack_type,

  output logic         request_valid,
  input  logic         request_ready,
  output logic [7:0]   request_slot,
  output logic [3:0]   request_first_symbol,
  output logic         request_two_symbols,
  output logic         request_hopping,
  output logic [8:0]   request_start_crb,
  output logic [8:0]   request_second_crb,
  output logic [4:0]   request_prb_count,
  output logic [15:0]  request_dmrs_id,
  output logic [15:0]  request_rnti,
  output logic [9:0]   request_scrambling_id,
  input  logic         states_valid,
  input  logic [61:0]  states_dmrs0,
  input  logic [61:0]  states_dmrs1,
  input  logic [61:0]  states_scrambling0,
  input  logic [61:0]  states_scrambling1,

  input  logic [3:0]   dmrs_context,
  input  logic         dmrs_symbol,
  output logic [61:0]  dmrs_state,
  input  logic [3:0]   scrambling_context,
  output logic [61:0]  scrambling_state0,
  output logic [61:0]  scrambling_state1,

  input  logic         slot_release
);

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] BAD_FIELD = 8'h01;
  localparam logic [7:0] QUEUE_FULL = 8'h02;
  localparam logic [7:0] NOT_STARTED = 8'h03;
  localparam logic [7:0] BAD_LENGTH = 8'h04;
  localparam logic [7:0] BAD_FIRST = 8'h05;
  localparam logic [7:0] BAD_TYPE = 8'h06;
  localparam logic [7:0] BAD_ADDRESS = 8'h07;
  localparam logic [7:0] RESERVED_TAG = 8'h08;
  localparam logic [7:0] NO_TAG = 8'd255;

  localparam logic [2:0] TYPE_WRITE = 3'd0;
  localparam logic [2:0] TYPE_DESCRIPTOR = 3'd1;
  localparam logic [2:0] TYPE_START = 3'd2;

  localparam logic [3:0] LAST_CONTEXT = 4'(CONTEXTS - 1);
  localparam logic [4:0] CONTEXT_COUNT = 5'(CONTEXTS);
  localparam int QUEUE_BITS = 44;
  localparam int HOLD_COPIES = 2;
  localparam int WORD_COPIES = 2;

  logic        enable_q;
  logic        gated_clk;
  logic        release_q;

  // configuration state
  logic        started;
  logic [7:0]  overflow;
  logic [3:0]  load_shift;
  logic [11:0] load_floor;
  logic [4:0]  soft_shift;

  // configuration beat register and its skid entry
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_first_hold [HOLD_COPIES];
  logic        in_first_word [WORD_COPIES];
  logic        in_last;
  logic        in_done;
  logic        in_free;
  logic        in_load;
  logic        next_valid;
  logic        in_valid_next;
  logic        next_valid_next;
  logic [63:0] next_data;
  logic        next_first;
  logic        next_last;
  logic        accept;
  logic [63:0] load_data;
  logic        load_first;
  logic        load_last;

  // packet in progress
  logic [62:0] first_hold;
  logic        fault_q;
  logic        first_ok_q;
  logic        descriptor_q;
  logic        reserved_q;
  logic        later_first_q;
  logic [1:0]  beats_q;

  // descriptor queue, head in entry 0
  logic [QUEUE_BITS-1:0] queue_entry [0:3];
  logic [QUEUE_BITS-1:0] queue_new;
  logic [QUEUE_BITS-1:0] queue_head;
  logic        queue_push;
  logic        queue_write;
  logic [1:0]  queue_position;
  logic [2:0]  queue_count;

  // allocation contexts
  logic [61:0] context_dmrs0 [0:CONTEXTS-1];
  logic [61:0] context_dmrs1 [0:CONTEXTS-1];
  logic [61:0] context_scrambling0 [0:CONTEXTS-1];
  logic [61:0] context_scrambling1 [0:CONTEXTS-1];
  logic [3:0]  context_next;
  logic [3:0]  context_fill;
  logic [4:0]  context_count;
  logic [4:0]  requests_pending;
  logic        context_free;

  // decode
  logic [62:0] first_word;
  logic        first_ok;
  logic [2:0]  kind;
  logic [7:0]  tag;
  logic        later_first;
  logic        two_beats;
  logic        descriptor;
  logic        queue_full;
  logic [7:0]  status;
  logic        enqueue;
  logic        accept_ok;
  logic        finishing;
  logic        resources;
  logic        done;
  logic        accepted;
  logic        request_free;
  logic        fault;
  logic        write_ok;
  logic        start_ok;
  logic [7:0]  overflow_up;
  logic [7:0]  overflow_down;
  logic [3:0]  address;
  logic        write_shift;
  logic        write_floor;
  logic        write_soft;
  logic        start_write;

  logic [3:0]  prb_last;
  logic        two_symbols;
  logic        hopping;
  logic [3:0]  first_symbol;
  logic [7:0]  slot;
  logic [8:0]  start_crb;
  logic [8:0]  second_crb;
  logic [3:0]  k;

  // clock gate
  assign activity = rst | activity_in | in_valid | (requests_pending != 5'd0) | slot_release;

  always_ff @(posedge clk) begin
    enable_q <= activity;
    release_q <= slot_release & ~rst;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // configuration beat register
  // A skid entry ahead of it lets config_ready come straight from a flop, so the ingress framing does not
  // wait on the acceptance checks below. config_ready and config_pending have flops of their own, apart
  // from the widely loaded next_valid.
  assign accept = config_valid & ~next_valid;
  assign in_free = ~in_valid | in_done;
  assign in_load = in_free & (next_valid | accept);
  assign load_data = next_valid ? next_data : config_data;
  assign load_first = next_valid ? next_first : config_first;
  assign load_last = next_valid ? next_last : config_last;
  assign in_valid_next = in_free ? (next_valid | accept) : 1'b1;
  assign next_valid_next = ~in_free & (next_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      next_valid <= 1'b0;
      config_ready <= 1'b1;
      config_pending <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      next_valid <= next_valid_next;
      config_ready <= ~next_valid_next;
      config_pending <= in_valid_next | next_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !in_free) begin
      next_data <= config_data;
      next_first <= config_first;
      next_last <= config_last;
    end
  end

  // in_first has kept copies: one for the decode, and some for the enables of the first-beat copy and
  // for the selects of the first word, which together drove about 130 loads and missed placed timing
  always_ff @(posedge clk) begin
    if (in_load) begin
      in_data <= load_data;
      in_first <= load_first;
      in_last <= load_last;
      for (int c = 0; c < HOLD_COPIES; c++) begin
        in_first_hold[c] <= load_first;
      end
      for (int c = 0; c < WORD_COPIES; c++) begin
        in_first_word[c] <= load_first;
      end
    end
  end

  // the first beat is kept for the whole packet
  // While the first beat sits in the input register, it is read from there; the copy follows it each cycle
  // and keeps it once later beats arrive. Its load enable is the in_first flop, so the 63 copy flops do not
  // wait on the handshake that decides in_load (placement report of run 011: -91.7 ps through in_load).
  always_ff @(posedge clk) begin
    for (int c = 0; c < HOLD_COPIES; c++) begin
      if (in_first_hold[c]) begin
        for (int b = c; b < 63; b += HOLD_COPIES) begin
          first_hold[b] <= in_data[b];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < WORD_COPIES; c++) begin
      for (int b = c; b < 63; b += WORD_COPIES) begin
        first_word[b] = in_first_word[c] ? in_data[b] : first_hold[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_load && load_first) begin
      first_ok_q <= load_data[63];
      descriptor_q <= load_data[63] & (load_data[62:60] == TYPE_DESCRIPTOR);
      reserved_q <= (load_data[59:52] == NO_TAG);
    end
  end

  // descriptor fields of the first beat
  assign prb_last = first_word[51:48];
  assign two_symbols = first_word[47];
  assign hopping = first_word[46];
  assign first_symbol = first_word[45:42];
  assign slot = first_word[41:34];
  assign start_crb = first_word[33:25];
  assign second_crb = first_word[24:16];
  assign k = first_word[15:12];

  // field check of a descriptor's first beat
  // The check reads the first beat in the input register and is registered while the beat sits there,
  // which is in time because only a packet with a second beat can be accepted, and fault_q is read only
  // once that second beat has arrived.
  always_comb begin
    fault = 1'b0;
    if ((in_data[15:12] < 4'd3) || (in_data[15:12] > 4'd11)) begin
      fault = 1'b1;
    end
    if ({1'b0, in_data[45:42]} + {4'd0, in_data[47]} >= 5'd14) begin
      fault = 1'b1;
    end
    if ({1'b0, in_data[33:25]} + {6'd0, in_data[51:48]} >= 10'd275) begin
      fault = 1'b1;
    end
    if (in_data[46] && ({1'b0, in_data[24:16]} + {6'd0, in_data[51:48]} >= 10'd275)) begin
      fault = 1'b1;
    end
    if (in_data[41:34] > 8'd159) begin
      fault = 1'b1;
    end
    if (in_data[46] && !in_data[47]) begin
      fault = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      fault_q <= fault;
    end
  end

  // status of the packet at its last beat
  always_comb begin
    first_ok = first_ok_q;
    kind = first_word[62:60];
    tag = first_word[59:52];
    address = first_word[51:48];
    later_first = ~in_first & (later_first_q | in_data[63]);
    two_beats = ~in_first & (beats_q == 2'd1);
    descriptor = descriptor_q;
    queue_full = queue_count[2] | overflow_pending;
    enqueue = descriptor & started & ~queue_full;
    accept_ok = enqueue & two_beats & ~later_first & ~reserved_q & ~fault_q;
    write_ok = first_ok & in_first & (kind == TYPE_WRITE) & (address < 4'd3);
    start_ok = first_ok & in_first & (kind == TYPE_START);

    if (!first_ok) begin
      status = BAD_FIRST;
    end else if (descriptor) begin
      if (!started) begin
        status = NOT_STARTED;
      end else if (queue_full) begin
        status = QUEUE_FULL;
      end else if (later_first) begin
        status = BAD_FIRST;
      end else if (!two_beats) begin
        status = BAD_LENGTH;
      end else if (reserved_q) begin
        status = RESERVED_TAG;
      end else if (fault_q) begin
        status = BAD_FIELD;
      end else begin
        status = OK;
      end
    end else if (later_first) begin
      status = BAD_FIRST;
    end else if (kind > TYPE_START) begin
      status = BAD_TYPE;
    end else if (!in_first) begin
      status = BAD_LENGTH;
    end else if ((kind == TYPE_WRITE) && (address > 4'd2)) begin
      status = BAD_ADDRESS;
    end else begin
      status = OK;
    end
  end

  // handshakes
  assign context_free = (context_count < CONTEXT_COUNT);
  assign finishing = in_valid & in_last;
  assign resources = ~accept_ok | (request_free & context_free);
  assign in_done = in_valid & (~in_last | (ack_ready & resources));
  assign ack_valid = finishing & resources;
  assign done = finishing & ack_ready & resources;
  assign ack_tag = first_ok ? tag : NO_TAG;
  assign ack_status = status;
  assign ack_type = kind;
  assign accepted = done & accept_ok;

  // sequence request, held in a register so that seqgen's ready does not reach the ingress stream.
  // Seqgen takes it at most two cycles after acceptance when idle, and the first pilot reads its
  // state no earlier than 20 cycles after. A request that waits for a busy seqgen belongs to an
  // allocation whose data follows at least one other packet of 24 beats. The register counts as
  // free only once it is empty, because seqgen's ready crosses the die into the input register's
  // load enable otherwise.
  assign request_free = ~request_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (accepted) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accepted) begin
      request_slot <= slot;
      request_first_symbol <= first_symbol;
      request_two_symbols <= two_symbols;
      request_hopping <= hopping;
      request_start_crb <= start_crb;
      request_second_crb <= second_crb;
      request_prb_count <= {1'b0, prb_last} + 5'd1;
      request_dmrs_id <= in_data[15:0];
      request_rnti <= in_data[47:32];
      request_scrambling_id <= in_data[57:48];
    end
  end

  // packet length and bit 63 of later beats
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      later_first_q <= 1'b0;
      beats_q <= 2'd0;
    end else if (in_done) begin
      if (in_first) begin
        later_first_q <= 1'b0;
        beats_q <= 2'd1;
      end else begin
        later_first_q <= later_first;
        if (beats_q != 2'd3) begin
          beats_q <= beats_q + 2'd1;
        end
      end
    end
  end

  // registers, start state and overflow count
  // A write or start takes effect one cycle after its acknowledgement, from the strobes below and the
  // first-beat copy, which holds the one-beat packet by then. The earliest descriptor that can read the
  // result ends two cycles after it, since a descriptor has at least two beats. The strobes keep the
  // status decode away from the register enables, which missed placed timing (run 014).
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_shift <= 1'b0;
      write_floor <= 1'b0;
      write_soft <= 1'b0;
      start_write <= 1'b0;
    end else begin
      write_shift <= finishing & ack_ready & write_ok & (address == 4'd0);
      write_floor <= finishing & ack_ready & write_ok & (address == 4'd1);
      write_soft <= finishing & ack_ready & write_ok & (address == 4'd2);
      start_write <= finishing & ack_ready & start_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      started <= 1'b0;
      overflow <= 8'd0;
      overflow_pending <= 1'b0;
      load_shift <= 4'd5;
      load_floor <= 12'd64;
      soft_shift <= 5'd2;
    end else begin
      if (start_write) begin
        started <= 1'b1;
      end
      if (write_shift) begin
        load_shift <= first_hold[3:0];
      end
      if (write_floor) begin
        load_floor <= first_hold[11:0];
      end
      if (write_soft) begin
        soft_shift <= first_hold[4:0];
      end
      if (finishing && ack_ready && descriptor && started && queue_full) begin
        overflow <= overflow_up;
        overflow_pending <= 1'b1;
      end else if (overflow_take && overflow_pending) begin
        overflow <= overflow_down;
        overflow_pending <= (overflow != 8'd1);
      end
    end
  end

  assign overflow_up = (overflow == 8'hff) ? overflow : overflow + 8'd1;
  assign overflow_down = overflow - 8'd1;

  // descriptor queue
  // The queue shifts towards entry 0 on a pop, so the head fields that ingress and sched decide on come
  // straight from flops.
  assign queue_push = done & enqueue;
  assign queue_position = queue_pop ? 2'(queue_count - 3'd1) : queue_count[1:0];
  assign queue_new = {status != OK, tag, context_next, prb_last, two_symbols, hopping, k,
                      load_shift, load_floor, soft_shift};

  // The entry at the tail takes queue_new in every cycle, pushed or not, since an entry beyond the count
  // is free; only a full queue that does not pop keeps its tail. The entries' enables then come from flops
  // alone, and the push, which passes through the whole status decode, reaches only the count.
  assign queue_write = queue_pop | ~queue_count[2];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (queue_write && (queue_position == 2'(i))) begin
        queue_entry[i] <= queue_new;
      end else if (queue_pop && (i < 3)) begin
        queue_entry[i] <= queue_entry[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_empty <= 1'b1;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      queue_empty <= ~queue_push & (queue_empty | (queue_pop & (queue_count == 3'd1)));
    end
  end

  assign queue_head = queue_entry[0];
  assign queue_placeholder = queue_head[43];
  assign queue_tag = queue_head[42:35];
  assign queue_context = queue_head[34:31];
  assign queue_prb_last = queue_head[30:27];
  assign queue_two_symbols = queue_head[26];
  assign queue_hopping = queue_head[25];
  assign queue_k = queue_head[24:21];
  assign queue_load_shift = queue_head[20:17];
  assign queue_load_floor = queue_head[16:5];
  assign queue_soft_shift = queue_head[4:0];

  // allocation contexts, taken at acceptance and returned when combine frees the slot
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      context_next <= 4'd0;
      context_fill <= 4'd0;
      context_count <= 5'd0;
      requests_pending <= 5'd0;
    end else begin
      if (accepted) begin
        context_next <= (context_next == LAST_CONTEXT) ? 4'd0 : context_next + 4'd1;
      end
      if (states_valid) begin
        context_fill <= (context_fill == LAST_CONTEXT) ? 4'd0 : context_fill + 4'd1;
      end
      context_count <= context_count + {4'd0, accepted} - {4'd0, release_q};
      requests_pending <= requests_pending + {4'd0, accepted} - {4'd0, states_valid};
    end
  end

  // each entry has its own gate, so the table needs no write multiplexers
  for (genvar i = 0; i < CONTEXTS; i++) begin : contexts
    logic        entry_clk;
    logic [61:0] dmrs0;
    logic [61:0] dmrs1;
    logic [61:0] scrambling0;
    logic [61:0] scrambling1;

    pucch_icg entry_gate (
      .clk(clk),
      .enable(rst | (states_valid & (context_fill == 4'(i)))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dmrs0 <= states_dmrs0;
      dmrs1 <= states_dmrs1;
      scrambling0 <= states_scrambling0;
      scrambling1 <= states_scrambling1;
    end

    assign context_dmrs0[i] = dmrs0;
    assign context_dmrs1[i] = dmrs1;
    assign context_scrambling0[i] = scrambling0;
    assign context_scrambling1[i] = scrambling1;
  end

  assign dmrs_state = dmrs_symbol ? context_dmrs1[dmrs_context] : context_dmrs0[dmrs_context];

  // scrambling states of combine's context, registered beside the table
  // The register keeps combine's index and the table's multiplexer off the way back into combine's running
  // states, which missed placed timing (run 019). Combine loads the states at least three cycles after its
  // index changes, and an entry is written before chest reads its DMRS state, long before combine's first
  // weights, so the selection of the cycle before is the same value. The gate runs while any context is
  // taken, which covers every load.
  logic scrambling_enable;
  logic scrambling_clk;

  always_ff @(posedge clk) begin
    scrambling_enable <= rst | (context_count != 5'd0);
  end

  pucch_icg scrambling_gate (
    .clk(clk),
    .enable(scrambling_enable),
    .test_enable(scan_en),
    .gated_clk(scrambling_clk)
  );

  always_ff @(posedge scrambling_clk) begin
    scrambling_state0 <= context_scrambling0[scrambling_context];
    scrambling_state1 <= context_scrambling1[scrambling_context];
  end

endmodule
