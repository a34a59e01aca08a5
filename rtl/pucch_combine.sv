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

  // first half of rs(z, sigma): u = 2z >> sigma, or 2z << -sigma for a negative sigma, clamped to
  // 13 bits, which keeps every value that ssat10 does not saturate
  function automatic logic signed [12:0] soft_scale(input logic signed [34:0] value, input logic signed [7:0] sigma);
    logic signed [45:0] scaled;
    if (sigma >= 0) begin
      scaled = 46'($signed({value, 1'b0})) >>> ((sigma > 8'sd40) ? 6'd40 : 6'(sigma));
    end else begin
      scaled = 46'($signed({value, 1'b0})) <<< ((sigma < -8'sd10) ? 6'd10 : 6'(-sigma));
    end
    if (scaled > 46'sd4095) begin
      return 13'sd4095;
    end
    if (scaled < -46'sd4096) begin
      return -13'sd4096;
    end
    return scaled[12:0];
  endfunction

  // second half: (u + 1) >> 1 when sigma was not negative, else u >> 1, then ssat10
  function automatic logic signed [9:0] soft_round(input logic signed [12:0] scaled, input logic round);
    logic signed [13:0] value;
    value = (14'(scaled) + (round ? 14'sd1 : 14'sd0)) >>> 1;
    if (value > 14'sd511) begin
      return 10'sd511;
    end
    if (value < -14'sd511) begin
      return -10'sd511;
    end
    return value[9:0];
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

  assign accept = record_valid & record_ready;
  assign enable_next = rst | record_valid | busy;

  always_ff @(posedge clk) begin
    clock_enable <= enable_next;
    record_ready <= !rst & enable_next & (state == COMBINE_IDLE) & !accept;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // record
  logic [7:0] tag;
  logic [7:0] status;
  logic [3:0] uci_bits;
  logic [4:0] prb_count;
  logic       two_symbols;
  logic       hopping;
  logic [2:0] slot;
  logic       decoded;
  logic [3:0] allocation;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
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
  logic               solved;
  logic               fetch;
  logic               fetch_return;
  logic               next_valid;
  logic               record_start;
  logic               read_spacing;
  logic               output_free;
  logic               drained;
  logic signed [14:0] next_re [4];
  logic signed [15:0] next_sum [4];
  logic signed [15:0] next_difference [4];
  logic signed [7:0]  next_sigma;
  logic [61:0]        running0;
  logic [61:0]        running1;
  tag_t               read_tag;
  tag_t               soft_tag_stage;

  assign solved = hop_solved_count != hop_number;
  assign fetch = (state == COMBINE_READ) && hops_left != 6'd0 && !next_valid && !fetch_return;
  assign est_req = fetch && solved;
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
      if (fetch_return) begin
        hops_loaded <= hops_loaded + 6'd1;
        hop_consumed <= 1'b1;
      end
      if (est_req && est_gnt) begin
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
          hops_left <= record_hopping ? {record_prb_count, 1'b0} : 6'(record_prb_count);
          if (accept) begin
            state <= record_decoded ? COMBINE_READ : COMBINE_PASS;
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

  // weights, both Gauss sums and sigma, one cycle after the estimate read
  always_ff @(posedge gated_clk) begin
    if (fetch_return) begin
      for (int s = 0; s < 4; s++) begin
        logic signed [14:0] real_part;
        logic signed [14:0] imaginary_part;
        real_part = signed'(est_rdata[30 * s +: 15]);
        imaginary_part = signed'(est_rdata[30 * s + 15 +: 15]);
        next_re[s] <= real_part;
        next_sum[s] <= 16'(real_part) + 16'(imaginary_part);
        next_difference[s] <= 16'(real_part) - 16'(imaginary_part);
      end
      next_sigma <= signed'(est_rdata[127:120]);
    end
  end

  // bank word: y, and yI + yQ of each stream for the Gauss product; the upper two streams
  // move down after the first half, so the multipliers always take streams from slots 0 and 1
  logic [127:0]       samples;
  logic signed [16:0] sample_sum [4];
  logic               second_half;
  tag_t               sample_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sample_tag.valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      sample_tag.valid <= read_tag.valid;
      second_half <= sample_tag.valid;
    end
    if (read_tag.valid) begin
      samples <= bank_rdata;
      for (int s = 0; s < 4; s++) begin
        sample_sum[s] <= 17'(signed'(bank_rdata[32 * s +: 16])) + 17'(signed'(bank_rdata[32 * s + 16 +: 16]));
      end
      sample_tag.pair <= read_tag.pair;
      sample_tag.symbol <= read_tag.symbol;
      sample_tag.first <= read_tag.first;
      sample_tag.hop_last <= read_tag.hop_last;
    end else if (sample_tag.valid) begin
      samples <= samples >> 64;
      sample_sum[0] <= sample_sum[2];
      sample_sum[1] <= sample_sum[3];
    end
  end

  // current weights, turned by two streams after each half; the next set takes over when the
  // last RE of the current PRB-hop has been multiplied
  logic signed [14:0] weight_re [4];
  logic signed [15:0] weight_sum [4];
  logic signed [15:0] weight_difference [4];
  logic signed [7:0]  weight_sigma;
  logic               current_valid;
  logic               current_done;
  logic               take_next;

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
    if (take_next) begin
      weight_re <= next_re;
      weight_sum <= next_sum;
      weight_difference <= next_difference;
      weight_sigma <= next_sigma;
    end else if (sample_tag.valid || second_half) begin
      weight_re <= '{weight_re[2], weight_re[3], weight_re[0], weight_re[1]};
      weight_sum <= '{weight_sum[2], weight_sum[3], weight_sum[0], weight_sum[1]};
      weight_difference <= '{weight_difference[2], weight_difference[3], weight_difference[0], weight_difference[1]};
    end
  end

  // two streams a cycle: Re = wr (yr + yi) - yi (wr - wi), Im = wr (yr + yi) - yr (wr + wi)
  logic signed [31:0] product_common [2];
  logic signed [31:0] product_real [2];
  logic signed [31:0] product_imaginary [2];
  logic               multiply_half;
  tag_t               multiply_tag;

  for (genvar j = 0; j < 2; j++) begin : streams
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;

    assign in_phase = signed'(samples[32 * j +: 16]);
    assign quadrature = signed'(samples[32 * j + 16 +: 16]);

    pucch_combine_multiplier #(.A_WIDTH(15), .B_WIDTH(17)) common (
      .clk(gated_clk),
      .a(weight_re[j]),
      .b(sample_sum[j]),
      .product(product_common[j])
    );

    pucch_combine_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) real_part (
      .clk(gated_clk),
      .a(weight_difference[j]),
      .b(quadrature),
      .product(product_real[j])
    );

    pucch_combine_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) imaginary_part (
      .clk(gated_clk),
      .a(weight_sum[j]),
      .b(in_phase),
      .product(product_imaginary[j])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      multiply_tag.valid <= 1'b0;
    end else begin
      multiply_tag.valid <= sample_tag.valid || second_half;
    end
    multiply_half <= second_half;
    multiply_tag.pair <= sample_tag.pair;
    multiply_tag.symbol <= sample_tag.symbol;
    multiply_tag.first <= sample_tag.first;
    multiply_tag.hop_last <= sample_tag.hop_last;
  end

  // z over four streams, exact
  logic signed [34:0] half_re;
  logic signed [34:0] half_im;
  logic               half_second;
  tag_t               half_tag;
  logic signed [34:0] first_re;
  logic signed [34:0] first_im;
  logic signed [34:0] z_re;
  logic signed [34:0] z_im;
  tag_t               z_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      half_tag.valid <= 1'b0;
      z_tag.valid <= 1'b0;
    end else begin
      half_tag <= multiply_tag;
      z_tag <= half_tag;
      z_tag.valid <= half_tag.valid && half_second;
    end
    half_second <= multiply_half;
    half_re <= 35'(product_common[0]) - 35'(product_real[0]) + 35'(product_common[1]) - 35'(product_real[1]);
    half_im <= 35'(product_common[0]) - 35'(product_imaginary[0]) + 35'(product_common[1])
               - 35'(product_imaginary[1]);
    if (half_tag.valid && !half_second) begin
      first_re <= half_re;
      first_im <= half_im;
    end
    if (half_tag.valid && half_second) begin
      z_re <= first_re + half_re;
      z_im <= first_im + half_im;
    end
  end

  // soft bits and descrambling, one running state per symbol
  logic signed [7:0]  sigma;
  logic signed [7:0]  sigma_active;
  logic [61:0]        running;
  logic signed [12:0] scaled_re;
  logic signed [12:0] scaled_im;
  logic               round;
  logic               scramble_re;
  logic               scramble_im;
  tag_t               scale_tag;
  logic signed [9:0]  soft_re;
  logic signed [9:0]  soft_im;

  assign sigma = z_tag.first ? weight_sigma : sigma_active;
  assign running = z_tag.symbol ? running1 : running0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      scale_tag.valid <= 1'b0;
      soft_tag_stage.valid <= 1'b0;
    end else begin
      scale_tag <= z_tag;
      soft_tag_stage <= scale_tag;
    end
    if (fetch_return && record_start) begin
      running0 <= scrambling_state0;
      running1 <= scrambling_state1;
    end else if (z_tag.valid) begin
      if (z_tag.symbol) begin
        running1 <= advance2(running1);
      end else begin
        running0 <= advance2(running0);
      end
    end
    if (z_tag.valid) begin
      sigma_active <= sigma;
      scaled_re <= soft_scale(z_re, sigma);
      scaled_im <= soft_scale(z_im, sigma);
      round <= !sigma[7];
      scramble_re <= running[0] ^ running[31];
      scramble_im <= running[1] ^ running[32];
    end
    if (scale_tag.valid) begin
      soft_re <= scramble_re ? -soft_round(scaled_re, round) : soft_round(scaled_re, round);
      soft_im <= scramble_im ? -soft_round(scaled_im, round) : soft_round(scaled_im, round);
    end
  end

  // soft combining by bit index modulo 32
  logic signed [13:0] sums [32];
  logic signed [13:0] sum_even;
  logic signed [13:0] sum_odd;

  assign sum_even = sums[{soft_tag_stage.pair, 1'b0}];
  assign sum_odd = sums[{soft_tag_stage.pair, 1'b1}];
  assign drained = !(read_tag.valid || sample_tag.valid || second_half || multiply_tag.valid
                     || half_tag.valid || z_tag.valid || scale_tag.valid || soft_tag_stage.valid);

  always_ff @(posedge gated_clk) begin
    if (state == COMBINE_IDLE) begin
      for (int n = 0; n < 32; n++) begin
        sums[n] <= '0;
      end
    end else if (soft_tag_stage.valid) begin
      sums[{soft_tag_stage.pair, 1'b0}] <= sum_even + 14'(soft_re);
      sums[{soft_tag_stage.pair, 1'b1}] <= sum_odd + 14'(soft_im);
    end
  end

  // hand-over to the search, double buffered
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else if ((state == COMBINE_PASS || (state == COMBINE_DRAIN && drained)) && output_free) begin
      soft_valid <= 1'b1;
    end else if (soft_ready) begin
      soft_valid <= 1'b0;
    end
    if ((state == COMBINE_PASS || (state == COMBINE_DRAIN && drained)) && output_free) begin
      for (int n = 0; n < 32; n++) begin
        soft_values[12 * n +: 12] <= decoded ? saturate12(sums[n]) : 12'd0;
      end
      soft_k <= uci_bits;
      soft_tag <= tag;
      soft_status <= status;
      soft_decoded <= decoded;
    end
  end

  assign busy = (state != COMBINE_IDLE) || !drained || hop_consumed || slot_release || soft_valid;

endmodule
