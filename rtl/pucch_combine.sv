module pucch_combine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [7:0]   record_tag,
  input  logic [7:0]   record_status,
  input  logic [3:0]   record_k,
  input  logic [4:0]   record_prb_count,
  input  logic         record_two_symbols,
  input  logic         record_hopping,
  input  logic [2:0]   record_slot,
  input  logic         record_decoded,
  input  logic [3:0]   record_context,
  output logic [3:0]   scrambling_context,
  input  logic [61:0]  scrambling_state0,
  input  logic [61:0]  scrambling_state1,
  input  logic [6:0]   hop_solved_count,
  input  logic         hop_written,
  output logic         hop_consumed,
  output logic         slot_release,
  output logic         bank_req,
  output logic [9:0]   bank_addr,
  input  logic         bank_gnt,
  input  logic [127:0] bank_rdata,
  output logic         est_req,
  output logic [5:0]   est_addr,
  input  logic         est_gnt,
  input  logic [255:0] est_rdata,
  output logic         soft_valid,
  input  logic         soft_ready,
  output logic [383:0] soft_values,
  output logic [3:0]   soft_k,
  output logic [7:0]   soft_tag,
  output logic [7:0]   soft_status,
  output logic         soft_decoded
);

  typedef enum logic [1:0] {
    COMBINE_IDLE,
    COMBINE_PASS,
    COMBINE_READ,
    COMBINE_DRAIN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] pair;
    logic       symbol;
    logic       first;
    logic       hop_last;
  } tag_t;

  function automatic logic [61:0] advance2(input logic [61:0] state);
    logic [30:0] x1;
    logic [30:0] x2;
    x1 = state[30:0];
    x2 = state[61:31];
    for (int i = 0; i < 2; i++) begin
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return {x2, x1};
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'd2047;
    end
    if (value < -14'sd2047) begin
      return -12'sd2047;
    end
    return value[11:0];
  endfunction

  // clock gate
  state_t state;
  logic   busy;
  logic   enable_next;
  logic   clock_enable;
  logic   gated_clk;
  logic   accept;
  logic   record_arrived;
  logic   idle_next;
  logic   drained;
  logic   output_free;

  assign accept = record_valid & record_ready;
  assign enable_next = rst | record_valid | busy;

  // ready again from the cycle in which the state returns to idle
  always_comb begin
    case (state)
      COMBINE_IDLE: idle_next = !record_arrived;
      COMBINE_PASS: idle_next = output_free;
      COMBINE_DRAIN: idle_next = drained && output_free;
      default: idle_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    clock_enable <= enable_next;
    record_ready <= !rst & idle_next & !accept;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // record
  // The record register and its flag run on the free clock, so that an idle combine takes a
  // record while its gate is still closed. The state machine starts on the next edge.
  logic [7:0] tag;
  logic [7:0] status;
  logic [3:0] uci_bits;
  logic [4:0] prb_count;
  logic       two_symbols;
  logic       hopping;
  logic [2:0] slot;
  logic       decoded;
  logic [3:0] allocation;
  logic       record_clk;

  pucch_icg record_gate (
    .clk(clk),
    .enable(rst | accept),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    tag <= record_tag;
    status <= record_status;
    uci_bits <= record_k;
    prb_count <= record_prb_count;
    two_symbols <= record_two_symbols;
    hopping <= record_hopping;
    slot <= record_slot;
    decoded <= record_decoded;
    allocation <= record_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_arrived <= 1'b0;
    end else begin
      record_arrived <= accept;
    end
  end

  assign scrambling_context = allocation;

  // position of the next data RE: PRB, symbol and RE within the PRB
  logic [3:0] prb;
  logic       symbol;
  logic [2:0] position;
  logic       first_hop;
  logic       hop_end;
  logic       record_end;
  logic [4:0] block;
  logic [7:0] data_index;
  logic [7:0] word;

  assign hop_end = (position == 3'd7) && !(two_symbols && !hopping && !symbol);
  assign record_end = hop_end && (5'(prb) == prb_count - 5'd1) && (symbol || !two_symbols || !hopping);
  assign block = (symbol ? prb_count : 5'd0) + 5'(prb);
  assign data_index = {block, position};
  assign word = (two_symbols && prb_count > 5'd8) ? data_index : {slot[0], data_index[6:0]};

  // two weight sets: the next PRB-hop's weights are read while the current one is combined
  logic [6:0]         hop_number;
  logic [5:0]         hops_left;
  logic [5:0]         hops_loaded;
  logic [5:0]         hops_started;
  logic [7:0]         hops_written;
  logic               solved;
  logic               fetch;
  logic               fetch_return;
  logic               next_valid;
  logic               record_start;
  logic               read_spacing;
  logic [119:0]       next_weights;
  logic signed [7:0]  next_sigma;
  logic [61:0]        running0;
  logic [61:0]        running1;
  tag_t               read_tag;

  assign solved = hop_solved_count != hop_number;
  assign fetch = (state == COMBINE_READ) && hops_left != 6'd0 && !next_valid && !fetch_return;
  assign est_req = fetch && solved && hops_written != 8'd0;
  assign est_addr = hop_number[5:0];
  assign bank_req = (state == COMBINE_READ) && !read_spacing && !(first_hop && hops_loaded == hops_started);
  assign bank_addr = {slot[2:1], word};
  assign output_free = !soft_valid || soft_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= COMBINE_IDLE;
      hop_number <= '0;
      hop_consumed <= 1'b0;
      slot_release <= 1'b0;
      read_spacing <= 1'b0;
      read_tag.valid <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      hop_consumed <= 1'b0;
      slot_release <= 1'b0;
      read_spacing <= bank_req && bank_gnt;
      read_tag.valid <= bank_req && bank_gnt;
      fetch_return <= est_req && est_gnt;
      // The counters step when the weights return, a cycle after the grant, to keep est_gnt off
      // their inputs. Fetch is held off in that cycle, so no request sees the old number.
      if (fetch_return) begin
        hops_loaded <= hops_loaded + 6'd1;
        hop_consumed <= 1'b1;
        hop_number <= hop_number + 7'd1;
        hops_left <= hops_left - 6'd1;
      end
      case (state)
        COMBINE_IDLE: begin
          prb <= '0;
          symbol <= 1'b0;
          position <= '0;
          first_hop <= 1'b1;
          record_start <= 1'b1;
          hops_loaded <= '0;
          hops_started <= '0;
          hops_left <= hopping ? {prb_count, 1'b0} : 6'(prb_count);
          if (record_arrived && decoded) begin
            state <= COMBINE_READ;
          end else if (record_arrived) begin
            state <= COMBINE_PASS;
          end
        end
        COMBINE_READ: begin
          if (fetch_return) begin
            record_start <= 1'b0;
          end
          if (bank_req && bank_gnt) begin
            read_tag.pair <= data_index[3:0];
            read_tag.symbol <= symbol;
            read_tag.first <= first_hop;
            read_tag.hop_last <= hop_end;
            first_hop <= 1'b0;
            if (first_hop) begin
              hops_started <= hops_started + 6'd1;
            end
            position <= position + 3'd1;
            if (position == 3'd7) begin
              if (two_symbols && !hopping) begin
                symbol <= !symbol;
                if (symbol) begin
                  prb <= prb + 4'd1;
                end
              end else if (5'(prb) == prb_count - 5'd1) begin
                prb <= '0;
                symbol <= 1'b1;
              end else begin
                prb <= prb + 4'd1;
              end
            end
            if (hop_end) begin
              first_hop <= 1'b1;
            end
            if (record_end) begin
              slot_release <= 1'b1;
              state <= COMBINE_DRAIN;
            end
          end
        end
        COMBINE_DRAIN: begin
          if (drained && output_free) begin
            state <= COMBINE_IDLE;
          end
        end
        default: begin
          if (output_free) begin
            state <= COMBINE_IDLE;
          end
        end
      endcase
    end
  end

  // PRB-hops whose data REs are all in the bank and whose weights are not yet fetched
  // The weights are solved from the DMRS REs alone, so they can be ready before a paused source sends
  // the hop's last data RE. Fetching waits for that write, which keeps every bank read behind it.
  // Up to 128 hops fit in the bank.
  logic hop_fetched;
  logic written_clk;

  assign hop_fetched = fetch_return & clock_enable;

  pucch_icg written_gate (
    .clk(clk),
    .enable(rst | hop_written | hop_fetched),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst) begin
      hops_written <= '0;
    end else begin
      hops_written <= hops_written + 8'(hop_written) - 8'(hop_fetched);
    end
  end

  // next weights, as read
  logic next_clk;

  pucch_icg next_gate (
    .clk(clk),
    .enable(clock_enable & (rst | fetch_return)),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_weights <= est_rdata[119:0];
    next_sigma <= signed'(est_rdata[127:120]);
  end

  // bank word; the upper two streams move down after the first half, so the products always
  // take streams from slots 0 and 1
  logic [127:0] samples;
  logic         second_half;
  logic         sample_clk;
  tag_t         sample_tag;

  pucch_icg sample_gate (
    .clk(clk),
    .enable(clock_enable & (rst | read_tag.valid | sample_tag.valid)),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    samples[127:64] <= bank_rdata[127:64];
    samples[63:0] <= read_tag.valid ? bank_rdata[63:0] : samples[127:64];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sample_tag.valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      sample_tag.valid <= read_tag.valid;
      second_half <= sample_tag.valid;
    end
    if (read_tag.valid) begin
      sample_tag.pair <= read_tag.pair;
      sample_tag.symbol <= read_tag.symbol;
      sample_tag.first <= read_tag.first;
      sample_tag.hop_last <= read_tag.hop_last;
    end
  end

  // current weights, Booth-encoded when they take over and turned by two streams after each
  // half; the next set takes over when the last RE of the current PRB-hop has been multiplied
  logic [7:0]        weight_one [8];
  logic [7:0]        weight_two [8];
  logic [7:0]        weight_negative [8];
  logic [3:0]        real_negatives;
  logic [3:0]        imaginary_negatives;
  logic signed [7:0] weight_sigma;
  logic              current_valid;
  logic              current_done;
  logic              take_next;
  logic              weight_clk;

  assign current_done = second_half && sample_tag.hop_last;
  assign take_next = (!current_valid || current_done) && next_valid;

  always_ff @(posedge gated_clk) begin
    if (rst || state == COMBINE_IDLE) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (take_next) begin
        current_valid <= 1'b1;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end
      if (fetch_return) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  pucch_icg weight_gate (
    .clk(clk),
    .enable(clock_enable & (rst | take_next | sample_tag.valid | second_half)),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (take_next) begin
        logic [16:0] bits;
        bits = {next_weights[15 * n + 14], next_weights[15 * n +: 15], 1'b0};
        for (int j = 0; j < 8; j++) begin
          weight_one[n][j] <= bits[2 * j + 1] ^ bits[2 * j];
          weight_two[n][j] <= (bits[2 * j + 2] ^ bits[2 * j + 1]) & ~(bits[2 * j + 1] ^ bits[2 * j]);
          weight_negative[n][j] <= bits[2 * j + 2];
        end
      end else begin
        weight_one[n] <= weight_one[(n + 4) % 8];
        weight_two[n] <= weight_two[(n + 4) % 8];
        weight_negative[n] <= weight_negative[(n + 4) % 8];
      end
    end
    if (take_next) begin
      weight_sigma <= next_sigma;
    end
  end

  // negative weight parts for the Booth correction
  always_ff @(posedge weight_clk) begin
    if (take_next) begin
      logic [1:0] real_pairs [4];
      logic [1:0] imaginary_pairs [4];
      for (int n = 0; n < 4; n++) begin
        real_pairs[n] = 2'(next_weights[30 * n + 14]) + 2'(next_weights[30 * n + 29]);
        imaginary_pairs[n] = 2'(next_weights[30 * n + 14]) + 2'(!next_weights[30 * n + 29]);
      end
      real_negatives <= (4'(real_pairs[0]) + 4'(real_pairs[1])) + (4'(real_pairs[2]) + 4'(real_pairs[3]));
      imaginary_negatives <= (4'(imaginary_pairs[0]) + 4'(imaginary_pairs[1]))
                             + (4'(imaginary_pairs[2]) + 4'(imaginary_pairs[3]));
    end
  end

  // z over four streams, in carry-save form after the second half
  logic [33:0] real_sum;
  logic [33:0] real_carry;
  logic [33:0] imaginary_sum;
  logic [33:0] imaginary_carry;
  tag_t        product_tag;
  logic        product_half;
  tag_t        total_tag;

  pucch_combine_products products (
    .clk(gated_clk),
    .samples(samples[63:0]),
    .one(weight_one),
    .two(weight_two),
    .negative(weight_negative),
    .real_negatives(real_negatives),
    .imaginary_negatives(imaginary_negatives),
    .restart(!product_half),
    .real_sum(real_sum),
    .real_carry(real_carry),
    .imaginary_sum(imaginary_sum),
    .imaginary_carry(imaginary_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_tag.valid <= 1'b0;
      product_half <= 1'b0;
      total_tag.valid <= 1'b0;
    end else begin
      product_tag.valid <= sample_tag.valid || second_half;
      product_half <= second_half;
      total_tag.valid <= product_tag.valid && product_half;
    end
    product_tag.pair <= sample_tag.pair;
    product_tag.symbol <= sample_tag.symbol;
    product_tag.first <= sample_tag.first;
    product_tag.hop_last <= sample_tag.hop_last;
    total_tag.pair <= product_tag.pair;
    total_tag.symbol <= product_tag.symbol;
    total_tag.first <= product_tag.first;
    total_tag.hop_last <= product_tag.hop_last;
  end

  // Re z and then Im z through one carry-propagate adder; the shift of rs(z, sigma) is set up
  // alongside, as a right shift of 2z << 10 by sigma + 10 in 0 to 50
  // z_limit marks the bits of z from position sigma + 11 up. A bit there that differs from the
  // sign saturates the result, so the clamp does not wait for the shifter.
  logic [33:0]        held_sum;
  logic [33:2]        held_carry;
  logic               held_clk;
  logic signed [7:0]  sigma;
  logic signed [7:0]  sigma_active;
  logic signed [33:0] z;
  logic [5:0]         z_shift;
  logic [32:1]        z_limit;
  logic               z_round;
  logic               z_imaginary;
  tag_t               z_tag;

  assign sigma = total_tag.first ? weight_sigma : sigma_active;

  pucch_icg held_gate (
    .clk(clk),
    .enable(clock_enable & (rst | total_tag.valid)),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sum <= imaginary_sum;
    held_carry <= imaginary_carry[33:2];
    sigma_active <= sigma;
    if (sigma > 8'sd40) begin
      z_shift <= 6'd50;
    end else if (sigma < -8'sd10) begin
      z_shift <= 6'd0;
    end else begin
      z_shift <= 6'(sigma + 8'sd10);
    end
    for (int b = 1; b <= 32; b++) begin
      z_limit[b] <= sigma <= 8'(b - 11);
    end
    z_round <= !sigma[7];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      z_tag.valid <= 1'b0;
      z_imaginary <= 1'b0;
    end else begin
      z_tag.valid <= total_tag.valid || (z_tag.valid && !z_imaginary);
      z_imaginary <= z_tag.valid && !z_imaginary;
    end
    if (total_tag.valid) begin
      z <= signed'(real_sum + real_carry);
      z_tag.pair <= total_tag.pair;
      z_tag.symbol <= total_tag.symbol;
      z_tag.first <= total_tag.first;
      z_tag.hop_last <= total_tag.hop_last;
    end else begin
      z <= signed'(held_sum + {held_carry, 2'b00});
    end
  end

  // soft bits and descrambling, one running state per symbol
  // The negation is folded into the rounding: -((u + r) >> 1) = (~u + 2 - r) >> 1.
  logic [61:0]        running;
  logic signed [44:0] shifted;
  logic               saturated;
  logic signed [12:0] scaled;
  logic               round;
  logic               scramble;
  logic [4:0]         scale_index;
  logic               scale_valid;
  logic signed [13:0] rounded;
  logic signed [9:0]  soft_bit;
  logic [4:0]         soft_index;
  logic               soft_valid_stage;

  assign running = z_tag.symbol ? running1 : running0;
  assign shifted = $signed({z, 11'b0}) >>> z_shift;
  assign saturated = |((z[32:1] ^ {32{z[33]}}) & z_limit);
  assign rounded = (scramble ? 14'(~scaled) + (round ? 14'sd1 : 14'sd2)
                             : 14'(scaled) + (round ? 14'sd1 : 14'sd0)) >>> 1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      soft_valid_stage <= 1'b0;
    end else begin
      scale_valid <= z_tag.valid;
      soft_valid_stage <= scale_valid;
    end
    if (fetch_return && record_start) begin
      running0 <= scrambling_state0;
      running1 <= scrambling_state1;
    end else if (z_tag.valid && z_imaginary) begin
      if (z_tag.symbol) begin
        running1 <= advance2(running1);
      end else begin
        running0 <= advance2(running0);
      end
    end
    if (saturated && !z[33]) begin
      scaled <= 13'sd4095;
    end else if (saturated) begin
      scaled <= -13'sd4096;
    end else begin
      scaled <= shifted[12:0];
    end
    round <= z_round;
    scramble <= z_imaginary ? running[1] ^ running[32] : running[0] ^ running[31];
    scale_index <= {z_tag.pair, z_imaginary};
    if (rounded > 14'sd511) begin
      soft_bit <= 10'sd511;
    end else if (rounded < -14'sd511) begin
      soft_bit <= -10'sd511;
    end else begin
      soft_bit <= rounded[9:0];
    end
    soft_index <= scale_index;
  end

  // soft combining by bit index modulo 32; a value that has received no bit reads as zero
  // The running sum is read a cycle ahead and the new sum is written a cycle behind, through
  // a register that spares the adder the fanout to all 32 values. Both are safe because an
  // index recurs only sixteen values later.
  logic signed [13:0] sums [32];
  logic [31:0]        written;
  logic signed [13:0] sum_current;
  logic signed [13:0] sum_result;
  logic [4:0]         result_index;
  logic               result_valid;

  assign drained = !(read_tag.valid || sample_tag.valid || second_half || product_tag.valid || total_tag.valid
                     || z_tag.valid || scale_valid || soft_valid_stage || result_valid);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= soft_valid_stage;
    end
    if (state == COMBINE_IDLE) begin
      written <= '0;
    end else if (soft_valid_stage) begin
      written[soft_index] <= 1'b1;
    end
    sum_current <= written[scale_index] ? sums[scale_index] : 14'sd0;
    sum_result <= sum_current + 14'(soft_bit);
    result_index <= soft_index;
  end

  for (genvar n = 0; n < 32; n++) begin : values
    logic               value_clk;
    logic signed [13:0] value;

    assign sums[n] = value;

    pucch_icg value_gate (
      .clk(clk),
      .enable(clock_enable & (rst | (result_valid && result_index == 5'(n)))),
      .test_enable(scan_en),
      .gated_clk(value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= sum_result;
    end
  end

  // hand-over to the search, double buffered
  logic handover;
  logic output_clk;

  assign handover = (state == COMBINE_PASS || (state == COMBINE_DRAIN && drained)) && output_free;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else if (handover) begin
      soft_valid <= 1'b1;
    end else if (soft_ready) begin
      soft_valid <= 1'b0;
    end
  end

  pucch_icg output_gate (
    .clk(clk),
    .enable(clock_enable & (rst | handover)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int n = 0; n < 32; n++) begin
      soft_values[12 * n +: 12] <= (decoded && written[n]) ? saturate12(sums[n]) : 12'd0;
    end
    soft_k <= uci_bits;
    soft_tag <= tag;
    soft_status <= status;
    soft_decoded <= decoded;
  end

  assign busy = record_arrived || (state != COMBINE_IDLE) || !drained || hop_consumed || slot_release
                || soft_valid;

endmodule
