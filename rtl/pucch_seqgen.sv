module pucch_seqgen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [7:0]  request_slot,
  input  logic [3:0]  request_first_symbol,
  input  logic        request_two_symbols,
  input  logic        request_hopping,
  input  logic [8:0]  request_start_crb,
  input  logic [8:0]  request_second_crb,
  input  logic [4:0]  request_prb_count,
  input  logic [15:0] request_dmrs_id,
  input  logic [15:0] request_rnti,
  input  logic [9:0]  request_scrambling_id,
  output logic        states_valid,
  output logic [61:0] dmrs_state0,
  output logic [61:0] dmrs_state1,
  output logic [61:0] scrambling_state0,
  output logic [61:0] scrambling_state1
);

  // Every start state is x(n) with n = 8w. It is formed as q(M^8) applied to the initial
  // state, where q(x) = x^w mod p(x), so the offset of 1600 becomes w = 200.
  localparam logic [9:0] BASE_POWER = 10'd200;
  localparam logic [3:0] X1_TAPS = 4'b1001;
  localparam logic [3:0] X2_TAPS = 4'b1111;
  localparam int POWER_STEPS = 2;
  localparam int HORNER_STEPS = 11;

  function automatic logic [30:0] times_x(input logic [30:0] value, input logic [3:0] taps);
    logic [30:0] product;
    product = {value[29:0], 1'b0};
    product[3:0] = product[3:0] ^ ({4{value[30]}} & taps);
    return product;
  endfunction

  function automatic logic [30:0] square(input logic [30:0] value, input logic [3:0] taps);
    logic [60:0] spread;
    spread = '0;
    for (int i = 0; i < 31; i++) begin
      spread[2 * i] = value[i];
    end
    for (int t = 60; t >= 31; t--) begin
      spread[t - 31 +: 4] = spread[t - 31 +: 4] ^ ({4{spread[t]}} & taps);
    end
    return spread[30:0];
  endfunction

  function automatic logic [30:0] advance8(input logic [30:0] value);
    logic [30:0] state;
    state = value;
    for (int i = 0; i < 8; i++) begin
      state = {^(state[3:0] & X2_TAPS), state[30:1]};
    end
    return state;
  endfunction

  // clock gate
  logic running;
  logic running_next;
  logic accept;
  logic enable_next;
  logic clock_enable;
  logic gated_clk;

  assign accept = request_valid & request_ready;
  assign enable_next = rst | request_valid | running | states_valid;

  always_ff @(posedge clk) begin
    clock_enable <= enable_next;
    request_ready <= !rst & !running_next;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // sequencing: five slots of three cycles
  // running and the captured request are on the free clock, so that an idle seqgen takes a
  // request while its gate is still closed. The first cycle of slot 0 needs no gated register
  // loaded at acceptance, because slot, phase and exponent return to their start values after
  // every request, so the states still come 16 cycles after acceptance.
  logic [2:0] slot;
  logic [1:0] phase;
  logic       last_cycle;

  assign last_cycle = (slot == 3'd4) && (phase == 2'd2);
  assign running_next = accept | (running & !last_cycle);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= running_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      states_valid <= 1'b0;
      slot <= '0;
      phase <= '0;
    end else begin
      states_valid <= running & last_cycle;
      if (phase == 2'd2) begin
        phase <= '0;
      end else if (running) begin
        phase <= phase + 2'd1;
      end
      if (last_cycle) begin
        slot <= '0;
      end else if (phase == 2'd2) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // captured request
  logic [9:0]  dmrs0_exponent;
  logic [9:0]  dmrs1_exponent;
  logic [9:0]  scrambling1_exponent;
  logic [7:0]  slot_number;
  logic [3:0]  first_symbol;
  logic [15:0] dmrs_id;
  logic [30:0] scrambling_init;
  logic        request_clk;

  pucch_icg request_gate (
    .clk(clk),
    .enable(rst | accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    dmrs0_exponent <= BASE_POWER + 10'(request_start_crb);
    dmrs1_exponent <= BASE_POWER + 10'(request_hopping ? request_second_crb : request_start_crb);
    scrambling1_exponent <= BASE_POWER + 10'({request_prb_count, 1'b0});
    slot_number <= request_slot;
    first_symbol <= request_first_symbol;
    dmrs_id <= request_dmrs_id;
    scrambling_init <= {request_rnti, 5'b0, request_scrambling_id};
  end

  // dmrs c_init product, low 14 bits
  // The product stays in carry-save form, three bits of 2 N_ID + 1 a step, and is resolved where
  // x2_init loads it. Symbol 1 then adds 2 N_ID + 1 once more.
  logic [13:0] id_factor;
  logic [13:0] multiplicand;
  logic [13:0] multiplier;
  logic [13:0] product_sum;
  logic [13:0] product_carry;
  logic [13:0] product;
  logic [13:0] product_sum_next;
  logic [13:0] product_carry_next;
  logic        starting;
  logic        dmrs0_loaded;

  assign id_factor = {dmrs_id[12:0], 1'b1};
  assign starting = running && slot == 3'd0 && phase == 2'd0;
  assign dmrs0_loaded = running && slot == 3'd2 && phase == 2'd2;
  assign product = product_sum + product_carry;

  always_comb begin
    logic [13:0] row;
    logic [13:0] sum;
    logic [13:0] carry;
    sum = product_sum;
    carry = product_carry;
    for (int b = 0; b < 3; b++) begin
      row = multiplier[b] ? (multiplicand << b) : '0;
      {sum, carry} = {sum ^ carry ^ row, ((sum & carry) | (sum & row) | (carry & row)) << 1};
    end
    product_sum_next = sum;
    product_carry_next = carry;
  end

  always_ff @(posedge gated_clk) begin
    if (starting) begin
      multiplicand <= 14'({slot_number, 4'b0}) - 14'({slot_number, 1'b0}) + 14'(first_symbol) + 14'd1;
      multiplier <= id_factor;
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
      if (dmrs0_loaded) begin
        multiplicand <= id_factor;
        multiplier <= 14'd1;
      end else begin
        multiplicand <= multiplicand << 3;
        multiplier <= multiplier >> 3;
      end
    end
  end

  // powers x^w mod p for both registers, two bits of w a cycle
  logic [9:0]  exponent;
  logic [30:0] x1_power;
  logic [30:0] x2_power;
  logic [30:0] x1_power_next;
  logic [30:0] x2_power_next;

  always_ff @(posedge gated_clk) begin
    if (rst || last_cycle) begin
      exponent <= BASE_POWER;
    end else if (phase == 2'd2) begin
      case (slot[1:0])
        2'd0: exponent <= scrambling1_exponent;
        2'd1: exponent <= dmrs0_exponent;
        default: exponent <= dmrs1_exponent;
      endcase
    end else if (running) begin
      exponent <= exponent << 2;
    end
  end

  always_comb begin
    logic [30:0] x1_value;
    logic [30:0] x2_value;
    x1_value = x1_power;
    x2_value = x2_power;
    if (phase == 2'd0) begin
      x1_value = 31'd1 << exponent[9:6];
      x2_value = 31'd1 << exponent[9:6];
    end
    for (int i = POWER_STEPS - 1; i >= 0; i--) begin
      x1_value = square(x1_value, X1_TAPS);
      x2_value = square(x2_value, X2_TAPS);
      if (exponent[4 + i]) begin
        x1_value = times_x(x1_value, X1_TAPS);
        x2_value = times_x(x2_value, X2_TAPS);
      end
    end
    x1_power_next = x1_value;
    x2_power_next = x2_value;
  end

  always_ff @(posedge gated_clk) begin
    if (running) begin
      x1_power <= x1_power_next;
      x2_power <= x2_power_next;
    end
  end

  // x2 states by Horner's rule in M^8, eleven coefficients a cycle
  logic [32:0] coefficients;
  logic [30:0] x2_init;
  logic [30:0] horner_sum;
  logic [30:0] horner_next;
  logic        horner_last;
  logic [30:0] x2_dmrs0;
  logic [30:0] x2_dmrs1;
  logic [30:0] x2_scrambling0;
  logic [30:0] x2_scrambling1;
  logic        x2_clk;

  assign horner_last = (phase == 2'd2) && (slot != 3'd0);

  pucch_seqgen_horner horner (
    .sum(horner_sum),
    .coefficients(coefficients[32:22]),
    .init(x2_init),
    .sum_next(horner_next)
  );

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd2) begin
      horner_sum <= '0;
      coefficients <= {2'b0, x2_power_next};
      // both scrambling states go first to leave the serial product eight cycles
      case (slot[1:0])
        2'd0, 2'd1: x2_init <= scrambling_init;
        default: x2_init <= {product, dmrs_id, 1'b0};
      endcase
    end else begin
      horner_sum <= horner_next;
      coefficients <= coefficients << HORNER_STEPS;
    end
  end

  // the states arrive in the order scrambling 0 and 1, DMRS 0 and 1, and shift into place
  pucch_icg x2_gate (
    .clk(clk),
    .enable(clock_enable & (rst | (running && horner_last))),
    .test_enable(scan_en),
    .gated_clk(x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    x2_scrambling0 <= x2_scrambling1;
    x2_scrambling1 <= x2_dmrs0;
    x2_dmrs0 <= x2_dmrs1;
    x2_dmrs1 <= horner_next;
  end

  // x1 states from the x1 powers
  logic [30:0] x1_state;
  logic [30:0] x1_dmrs0;
  logic [30:0] x1_dmrs1;
  logic [30:0] x1_scrambling0;
  logic [30:0] x1_scrambling1;
  logic        x1_clk;

  pucch_seqgen_x1 x1_table (
    .power(x1_power),
    .state(x1_state)
  );

  pucch_icg x1_gate (
    .clk(clk),
    .enable(clock_enable & (rst | (running && phase == 2'd0 && slot != 3'd0))),
    .test_enable(scan_en),
    .gated_clk(x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    x1_scrambling0 <= x1_scrambling1;
    x1_scrambling1 <= x1_dmrs0;
    x1_dmrs0 <= x1_dmrs1;
    x1_dmrs1 <= x1_state;
  end

  assign dmrs_state0 = {x2_dmrs0, x1_dmrs0};
  assign dmrs_state1 = {x2_dmrs1, x1_dmrs1};
  assign scrambling_state0 = {x2_scrambling0, x1_scrambling0};
  assign scrambling_state1 = {x2_scrambling1, x1_scrambling1};

endmodule
