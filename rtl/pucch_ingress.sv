module pucch_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,
  output logic         activity,

  output logic         config_valid,
  input  logic         config_ready,
  output logic [63:0]  config_data,
  output logic         config_first,
  output logic         config_last,
  input  logic         config_pending,

  input  logic         queue_empty,
  input  logic         queue_placeholder,
  input  logic [7:0]   queue_tag,
  input  logic [3:0]   queue_context,
  input  logic [3:0]   queue_prb_last,
  input  logic         queue_two_symbols,
  input  logic         queue_hopping,
  input  logic [3:0]   queue_k,
  input  logic [3:0]   queue_load_shift,
  input  logic [11:0]  queue_load_floor,
  input  logic [4:0]   queue_soft_shift,
  output logic         queue_pop,
  input  logic         overflow_pending,
  output logic         overflow_take,

  output logic         slot_large,
  input  logic         slot_free_small,
  input  logic         slot_free_large,
  input  logic [2:0]   slot_index,
  output logic         slot_take,

  input  logic         entry_space,
  output logic         entry_push,
  output logic [7:0]   entry_tag,
  output logic [7:0]   entry_status,
  output logic [3:0]   entry_k,
  output logic [4:0]   entry_prb_count,
  output logic         entry_two_symbols,
  output logic         entry_hopping,
  output logic [2:0]   entry_slot,
  output logic         entry_decoded,
  output logic [3:0]   entry_context,

  input  logic         status_space,
  output logic         status_push,
  output logic         status_short,
  output logic         status_long,

  output logic         pilot_valid,
  input  logic         pilot_ready,
  output logic [127:0] pilot_sample,
  output logic [3:0]   pilot_prb,
  output logic [1:0]   pilot_index,
  output logic         pilot_symbol,
  output logic         pilot_first,
  output logic [3:0]   pilot_context,
  output logic [4:0]   pilot_prb_count,
  output logic         pilot_two_symbols,
  output logic         pilot_hopping,
  output logic [3:0]   pilot_load_shift,
  output logic [11:0]  pilot_load_floor,
  output logic [4:0]   pilot_soft_shift,

  output logic         write_valid,
  output logic         hop_written,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CONFIG = 3'd1;
  localparam logic [2:0] DATA = 3'd2;
  localparam logic [2:0] PAD = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;
  localparam logic [2:0] PAIR = 3'd5;

  localparam logic [7:0] NO_TAG = 8'd255;
  localparam logic [7:0] REJECTED = 8'h10;
  localparam logic [7:0] NO_DESCRIPTOR = 8'h11;
  localparam logic [7:0] OVERFLOW = 8'h12;
  localparam int SAMPLE_COPIES = 2;

  logic        ready_q;
  logic        port_ready;
  logic        port_valid;
  logic [65:0] port_beat;

  logic [65:0] fifo_beat [0:2];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;

  logic        enable_q;
  logic        gated_clk;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        take;
  logic        step;
  logic        advance;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic [63:0] beat;
  logic        start_packet;
  logic        start_data;
  logic        drop_packet;
  logic        first_last;
  logic [2:0]  write_slot;

  logic [3:0]  allocation_prb_last;
  logic        allocation_two_symbols;
  logic        allocation_hopping;
  logic [3:0]  allocation_context;
  logic [2:0]  allocation_slot;
  logic [3:0]  allocation_load_shift;
  logic [11:0] allocation_load_floor;
  logic [4:0]  allocation_soft_shift;

  logic        half;
  logic [3:0]  subcarrier;
  logic [3:0]  prb;
  logic        symbol;
  logic [7:0]  data_index;
  logic [63:0] low_beat;
  logic [127:0] sample_word;

  logic        pilot_position;
  logic        pilot_valid_sample [SAMPLE_COPIES];
  logic        final_position;
  logic        pilot_next;
  logic        final_next;
  logic        last_subcarrier;
  logic        last_prb;
  logic [1:0]  pilot_number;
  logic        final_beat;
  logic        pilot_blocked;
  logic        step_ok;
  logic        slot_free;

  logic        pop;
  logic        take_overflow;
  logic        take_slot;
  logic        push_entry;
  logic        push_status;
  logic        status_is_short;
  logic        status_is_long;
  logic [7:0]  pair_tag;
  logic [7:0]  pair_status;
  logic [3:0]  pair_k;
  logic        pair_decoded;

  // port registers
  assign port_ready = ready_q & ~rst;
  assign s_axis_tready = port_ready;

  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid & port_ready;
  end

  always_ff @(posedge clk) begin
    if (port_ready) begin
      port_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // skid fifo, one clock gate per entry in place of write multiplexers
  for (genvar i = 0; i < 3; i++) begin : fifo_entries
    logic        entry_clk;
    logic [65:0] entry_beat;

    pucch_icg entry_gate (
      .clk(clk),
      .enable(rst | (port_valid & (fifo_write == 2'(i)))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= port_beat;
    end

    assign fifo_beat[i] = entry_beat;
  end

  assign fifo_count_next = fifo_count + {1'b0, port_valid} - {1'b0, take};

  // ready is registered, so it allows for one beat in the port register and one more on the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 2'd0;
      ready_q <= 1'b1;
    end else begin
      if (port_valid) begin
        fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      end
      if (take) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count_next;
      ready_q <= ({1'b0, fifo_count_next} + {2'b00, port_ready} <= 3'd2) && (state_next != PAD);
    end
  end

  assign head_valid = (fifo_count != 2'd0);
  assign head_data = fifo_beat[fifo_read][63:0];
  assign head_last = fifo_beat[fifo_read][64];
  assign head_user = fifo_beat[fifo_read][65];

  // clock gate
  assign activity = rst | port_valid | head_valid | (state == PAIR) | (state == PAD) | pilot_valid | write_valid;

  always_ff @(posedge clk) begin
    enable_q <= activity;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // position in the allocation
  // Whether the RE is a pilot or the last one is kept in flops, set one step ahead, so that the step
  // decision starts from flops.
  always_comb begin
    case (subcarrier)
      4'd1: pilot_number = 2'd0;
      4'd4: pilot_number = 2'd1;
      4'd7: pilot_number = 2'd2;
      default: pilot_number = 2'd3;
    endcase
    last_subcarrier = (subcarrier == 4'd11);
    last_prb = (prb == allocation_prb_last);
    pilot_next = (subcarrier == 4'd0) | (subcarrier == 4'd3) | (subcarrier == 4'd6) | (subcarrier == 4'd9);
    final_next = (subcarrier == 4'd10) & last_prb & (symbol == allocation_two_symbols);
    final_beat = half & final_position;
    pilot_blocked = half & pilot_position & pilot_valid & ~pilot_ready;
    step_ok = ~pilot_blocked & (~final_beat | status_space);
    beat = (state == PAD) ? 64'd0 : head_data;
    write_slot = (state == PAIR) ? slot_index : allocation_slot;
  end

  // packet framing
  always_comb begin
    state_next = state;
    take = 1'b0;
    step = 1'b0;
    advance = 1'b0;
    start_packet = 1'b0;
    start_data = 1'b0;
    drop_packet = 1'b0;
    config_valid = 1'b0;
    config_first = (state == IDLE);
    config_last = head_last;
    config_data = head_data;
    pop = 1'b0;
    take_overflow = 1'b0;
    take_slot = 1'b0;
    push_entry = 1'b0;
    pair_tag = NO_TAG;
    pair_status = overflow_pending ? OVERFLOW : NO_DESCRIPTOR;
    pair_k = 4'd0;
    pair_decoded = 1'b0;
    push_status = 1'b0;
    status_is_short = 1'b0;
    status_is_long = 1'b0;

    case (state)
      IDLE: begin
        if (head_valid && head_user) begin
          config_valid = 1'b1;
          if (config_ready) begin
            take = 1'b1;
            state_next = head_last ? IDLE : CONFIG;
          end
        end else if (head_valid) begin
          take = 1'b1;
          start_packet = 1'b1;
          state_next = PAIR;
        end
      end

      // the first beat only holds the low half of RE 0, so pairing waits until the second beat, by
      // which time a descriptor just ahead has reached the queue
      PAIR: begin
        if (config_pending) begin
          state_next = PAIR;
        end else if (queue_empty) begin
          if (entry_space) begin
            push_entry = 1'b1;
            take_overflow = overflow_pending;
            drop_packet = 1'b1;
            state_next = first_last ? IDLE : DISCARD;
          end
        end else if (queue_placeholder) begin
          pair_tag = queue_tag;
          pair_status = REJECTED;
          if (entry_space) begin
            push_entry = 1'b1;
            pop = 1'b1;
            drop_packet = 1'b1;
            state_next = first_last ? IDLE : DISCARD;
          end
        end else begin
          pair_tag = queue_tag;
          pair_status = 8'h00;
          pair_k = queue_k;
          pair_decoded = 1'b1;
          if (entry_space && slot_free && !pilot_valid) begin
            push_entry = 1'b1;
            pop = 1'b1;
            take_slot = 1'b1;
            start_data = 1'b1;
            if (first_last) begin
              state_next = PAD;
            end else if (head_valid) begin
              take = 1'b1;
              step = 1'b1;
              state_next = head_last ? PAD : DATA;
            end else begin
              state_next = DATA;
            end
          end
        end
      end

      CONFIG: begin
        if (head_valid) begin
          config_valid = 1'b1;
          if (config_ready) begin
            take = 1'b1;
            state_next = head_last ? IDLE : CONFIG;
          end
        end
      end

      DATA: begin
        if (head_valid && step_ok) begin
          take = 1'b1;
          step = 1'b1;
          advance = 1'b1;
          if (final_beat) begin
            push_status = 1'b1;
            status_is_long = ~head_last;
            state_next = head_last ? IDLE : DISCARD;
          end else if (head_last) begin
            state_next = PAD;
          end
        end
      end

      PAD: begin
        if (step_ok) begin
          step = 1'b1;
          advance = 1'b1;
          if (final_beat) begin
            push_status = 1'b1;
            status_is_short = 1'b1;
            state_next = IDLE;
          end
        end
      end

      default: begin
        if (head_valid) begin
          take = 1'b1;
          state_next = head_last ? IDLE : DISCARD;
        end
      end
    endcase
  end

  // requests to regs, sched and egress
  // They are registered, so regs and sched act one cycle after the decision. Ingress decides on the queue
  // head and the slot flags again at the earliest two cycles later, in the next PAIR.
  assign slot_large = queue_two_symbols & queue_prb_last[3];
  assign slot_free = slot_large ? slot_free_large : slot_free_small;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_pop <= 1'b0;
      overflow_take <= 1'b0;
      slot_take <= 1'b0;
      entry_push <= 1'b0;
      status_push <= 1'b0;
    end else begin
      queue_pop <= pop;
      overflow_take <= take_overflow;
      slot_take <= take_slot;
      entry_push <= push_entry;
      status_push <= push_status;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == PAIR) begin
      entry_tag <= pair_tag;
      entry_status <= pair_status;
      entry_k <= pair_k;
      entry_prb_count <= {1'b0, queue_prb_last} + 5'd1;
      entry_two_symbols <= queue_two_symbols;
      entry_hopping <= queue_hopping;
      entry_slot <= slot_index;
      entry_decoded <= pair_decoded;
      entry_context <= queue_context;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_status) begin
      status_short <= status_is_short;
      status_long <= status_is_long;
    end
  end

  // allocation of the current data packet
  always_ff @(posedge gated_clk) begin
    if (start_packet) begin
      first_last <= head_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_data) begin
      allocation_prb_last <= queue_prb_last;
      allocation_two_symbols <= queue_two_symbols;
      allocation_hopping <= queue_hopping;
      allocation_context <= queue_context;
      allocation_slot <= slot_index;
      allocation_load_shift <= queue_load_shift;
      allocation_load_floor <= queue_load_floor;
      allocation_soft_shift <= queue_soft_shift;
    end
  end

  // resource element assembly
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      half <= 1'b0;
      subcarrier <= 4'd0;
      prb <= 4'd0;
      symbol <= 1'b0;
      data_index <= 8'd0;
      pilot_position <= 1'b0;
      final_position <= 1'b0;
      pilot_valid <= 1'b0;
      for (int c = 0; c < SAMPLE_COPIES; c++) begin
        pilot_valid_sample[c] <= 1'b0;
      end
      write_valid <= 1'b0;
      hop_written <= 1'b0;
    end else begin
      state <= state_next;
      write_valid <= 1'b0;
      hop_written <= 1'b0;
      if (pilot_valid && pilot_ready) begin
        pilot_valid <= 1'b0;
        for (int c = 0; c < SAMPLE_COPIES; c++) begin
          pilot_valid_sample[c] <= 1'b0;
        end
      end

      if (start_packet) begin
        half <= 1'b1;
        subcarrier <= 4'd0;
        pilot_position <= 1'b0;
        final_position <= 1'b0;
      end else if (drop_packet) begin
        half <= 1'b0;
      end else if (step && !half) begin
        half <= 1'b1;
      end else if (step) begin
        half <= 1'b0;
        pilot_position <= pilot_next;
        final_position <= final_next;
        if (pilot_position) begin
          pilot_valid <= 1'b1;
          for (int c = 0; c < SAMPLE_COPIES; c++) begin
            pilot_valid_sample[c] <= 1'b1;
          end
        end else begin
          write_valid <= 1'b1;
        end
        hop_written <= last_subcarrier & (~allocation_two_symbols | allocation_hopping | symbol);
        if (last_subcarrier) begin
          subcarrier <= 4'd0;
        end else begin
          subcarrier <= subcarrier + 4'd1;
        end
      end

      // the step in PAIR is at subcarrier 0, so prb and symbol move only on steps in DATA and PAD
      if (start_packet) begin
        prb <= 4'd0;
        symbol <= 1'b0;
      end else if (advance && half && last_subcarrier) begin
        if (last_prb) begin
          prb <= 4'd0;
          symbol <= ~symbol;
        end else begin
          prb <= prb + 4'd1;
        end
      end

      // data REs are counted from the bank writes, which come at least two cycles apart
      if (start_packet) begin
        data_index <= 8'd0;
      end else if (write_valid) begin
        data_index <= data_index + 8'd1;
      end
    end
  end

  // the halves load on every cycle of their phase, which keeps the step decision off their enables
  always_ff @(posedge gated_clk) begin
    if (!half) begin
      low_beat <= beat;
    end
  end

  // pilot_valid has a kept copy for the enables of each half of the sample, which together drove 128
  // loads and missed placed timing (-82.0 ps)
  assign sample_word = {beat, low_beat};

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < SAMPLE_COPIES; c++) begin
      if (half && (!pilot_valid_sample[c] || pilot_ready)) begin
        pilot_sample[64 * c +: 64] <= sample_word[64 * c +: 64];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (half && (!pilot_valid || pilot_ready)) begin
      pilot_prb <= prb;
      pilot_index <= pilot_number;
      pilot_symbol <= symbol;
      pilot_first <= (prb == 4'd0) && (subcarrier == 4'd1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (half) begin
      write_data <= {beat, low_beat};
      write_bank <= write_slot[2:1];
      write_addr <= {write_slot[0] | data_index[7], data_index[6:0]};
    end
  end

  assign pilot_context = allocation_context;
  assign pilot_prb_count = {1'b0, allocation_prb_last} + 5'd1;
  assign pilot_two_symbols = allocation_two_symbols;
  assign pilot_hopping = allocation_hopping;
  assign pilot_load_shift = allocation_load_shift;
  assign pilot_load_floor = allocation_load_floor;
  assign pilot_soft_shift = allocation_soft_shift;

endmodule
