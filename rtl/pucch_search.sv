module pucch_search #(
  parameter int MASKS_PER_CYCLE = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic [383:0] soft_values,
  input  logic [3:0]   soft_k,
  input  logic [7:0]   soft_tag,
  input  logic [7:0]   soft_status,
  input  logic         soft_decoded,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [175:0] llr_values,
  output logic [3:0]   llr_k,
  output logic [7:0]   llr_tag,
  output logic [7:0]   llr_status,
  output logic         llr_decoded
);

  localparam int LANES = MASKS_PER_CYCLE;
  localparam int CYCLES = (32 + LANES - 1) / LANES;
  // token stages: masks enter at 1, the last butterfly is at 4, lane results are held at 9
  // and lanes merge at 10
  localparam int RUNNING = LANES > 1 ? 10 : 9;
  localparam int FINAL = RUNNING + 1;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 384 / GROUPS;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       decoded;
    logic       mask_valid;
    logic [4:0] cycle;
    logic [3:0] k;
    logic [7:0] tag;
    logic [7:0] status;
  } token_t;

  typedef struct packed {
    logic [175:0] llr;
    logic [3:0]   k;
    logic [7:0]   tag;
    logic [7:0]   status;
    logic         decoded;
  } result_t;

  logic gated_clk;
  logic clock_enable;

  // input buffer, on the free clock
  logic         waiting_valid;
  logic [383:0] waiting_soft;
  logic [3:0]   waiting_k;
  logic [7:0]   waiting_tag;
  logic [7:0]   waiting_status;
  logic         waiting_decoded;
  logic         take;

  // The soft values move in groups of 48 bits, each under its own copy of the take controls
  // (valid, active and last flags), which synthesis is told to keep. A single take drove about
  // 800 enables and missed placed timing.
  logic         group_waiting [GROUPS];
  logic         group_active [GROUPS];
  logic         group_last [GROUPS];
  logic         group_take [GROUPS];
  logic         group_accept [GROUPS];

  // The gated registers change only in cycles whose clock edge the gate passes.
  assign soft_ready = !rst && (!waiting_valid || (take && clock_enable));

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_take[g] = group_waiting[g] && (!group_active[g] || group_last[g]);
      group_accept[g] = soft_valid && !rst && (!group_waiting[g] || (group_take[g] && clock_enable));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
    end else if (soft_valid && soft_ready) begin
      waiting_valid <= 1'b1;
    end else if (take && clock_enable) begin
      waiting_valid <= 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        group_waiting[g] <= 1'b0;
      end else if (group_accept[g]) begin
        group_waiting[g] <= 1'b1;
      end else if (group_take[g] && clock_enable) begin
        group_waiting[g] <= 1'b0;
      end
      if (group_accept[g]) begin
        waiting_soft[GROUP_BITS * g +: GROUP_BITS] <= soft_values[GROUP_BITS * g +: GROUP_BITS];
      end
    end
    if (soft_valid && soft_ready) begin
      waiting_k <= soft_k;
      waiting_tag <= soft_tag;
      waiting_status <= soft_status;
      waiting_decoded <= soft_decoded;
    end
  end

  // record under search
  logic         active;
  logic [4:0]   cycle;
  logic [383:0] current_soft;
  logic [3:0]   current_k;
  logic [7:0]   current_tag;
  logic [7:0]   current_status;
  logic         current_decoded;
  logic         current_last;
  token_t       issue;
  logic [3:0]   mask_shift;

  always_comb begin
    if (current_k > 4'd6) begin
      mask_shift = current_k - 4'd6;
    end else begin
      mask_shift = 4'd0;
    end
    issue.first = cycle == 5'd0;
    issue.last = current_last;
    issue.decoded = current_decoded;
    issue.mask_valid = (5'(LANES * cycle) >> mask_shift) == 5'd0;
    issue.cycle = cycle;
    issue.k = current_k;
    issue.tag = current_tag;
    issue.status = current_status;
  end

  assign take = waiting_valid && (!active || issue.last);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (issue.last) begin
      active <= 1'b0;
    end
    if (take) begin
      cycle <= 5'd0;
    end else if (active) begin
      cycle <= cycle + 5'd1;
    end

    // the last flag of the cycle, registered with it
    if (take) begin
      current_last <= !waiting_decoded || CYCLES == 1;
    end else if (active) begin
      current_last <= !current_decoded || cycle == 5'(CYCLES - 2);
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        group_active[g] <= 1'b0;
      end else if (group_take[g]) begin
        group_active[g] <= 1'b1;
      end else if (group_last[g]) begin
        group_active[g] <= 1'b0;
      end
      if (group_take[g]) begin
        group_last[g] <= !waiting_decoded || CYCLES == 1;
      end else if (group_active[g]) begin
        group_last[g] <= !current_decoded || cycle == 5'(CYCLES - 2);
      end
      if (group_take[g]) begin
        current_soft[GROUP_BITS * g +: GROUP_BITS] <= waiting_soft[GROUP_BITS * g +: GROUP_BITS];
      end
    end

    if (take) begin
      current_k <= waiting_k;
      current_tag <= waiting_tag;
      current_status <= waiting_status;
      current_decoded <= waiting_decoded;
    end
  end

  // masks of the next cycle
  logic [4:0] next_cycle;
  logic [LANES-1:0][4:0] lane_mask;

  always_comb begin
    if (take) begin
      next_cycle = 5'd0;
    end else begin
      next_cycle = cycle + 5'd1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask[lane] = 5'(LANES * next_cycle + lane);
    end
  end

  // control of the masks in flight
  token_t         token [1:FINAL];
  logic [1:FINAL] occupied;
  token_t         tree_token;
  token_t         merge_token;
  token_t         running_token;
  token_t         before_final_token;
  token_t         final_token;

  always_ff @(posedge gated_clk) begin
    token[1] <= issue;
    for (int stage = 2; stage <= FINAL; stage++) begin
      token[stage] <= token[stage - 1];
    end
    if (rst) begin
      occupied <= '0;
    end else begin
      occupied <= {active, occupied[1:FINAL-1]};
    end
  end

  assign tree_token = token[4];
  assign merge_token = token[9];
  assign running_token = token[RUNNING];
  assign before_final_token = token[FINAL - 1];
  assign final_token = token[FINAL];

  // lanes
  logic [LANES-1:0][15:0][16:0]      sum;
  logic [LANES-1:0][15:0][16:0]      difference;
  logic [LANES-1:0][15:0]            upper_negative;
  logic [LANES-1:0][15:0]            lower_negative;
  logic [LANES-1:0]                  swapped;
  logic [LANES-1:0][16:0]            lane_highest;
  logic [LANES-1:0][16:0]            lane_lowest;
  logic [LANES-1:0][15:0]            lane_even;
  logic [LANES-1:0][15:0]            lane_odd;
  logic [LANES-1:0][7:0][15:0]       lane_margin;
  logic [LANES-1:0][15:0]            lane_total;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    pucch_search_fht fht (
      .clk(gated_clk),
      .next_mask(lane_mask[lane]),
      .soft_values(current_soft),
      .sum(sum[lane]),
      .difference(difference[lane]),
      .upper_negative(upper_negative[lane]),
      .lower_negative(lower_negative[lane]),
      .swapped(swapped[lane])
    );

    pucch_search_tree tree (
      .clk(gated_clk),
      .k(tree_token.k),
      .sum(sum[lane]),
      .difference(difference[lane]),
      .upper_negative(upper_negative[lane]),
      .lower_negative(lower_negative[lane]),
      .swapped(swapped[lane]),
      .highest(lane_highest[lane]),
      .lowest(lane_lowest[lane]),
      .even_largest(lane_even[lane]),
      .odd_largest(lane_odd[lane]),
      .margin_largest(lane_margin[lane]),
      .total_largest(lane_total[lane])
    );
  end

  logic [LANES-1:0][16:0]           held_highest;
  logic [LANES-1:0][16:0]           held_lowest;
  logic [LANES-1:0][15:0]           held_even;
  logic [LANES-1:0][15:0]           held_odd;
  logic [LANES-1:0][7:0][15:0]      held_margin;
  logic [LANES-1:0][15:0]           held_total;

  always_ff @(posedge gated_clk) begin
    held_highest <= lane_highest;
    held_lowest <= lane_lowest;
    held_even <= lane_even;
    held_odd <= lane_odd;
    held_margin <= lane_margin;
    held_total <= lane_total;
  end

  // candidates of one cycle
  logic [16:0]           candidate_highest;
  logic [16:0]           candidate_lowest;
  logic [15:0]           candidate_even;
  logic [15:0]           candidate_odd;
  logic [7:0][15:0]      candidate_margin;
  logic [15:0]           candidate_total;
  logic [LANES-1:0][15:0]           candidate_lane_total;

  if (LANES == 1) begin : single
    always_comb begin
      candidate_highest = held_highest[0];
      candidate_lowest = held_lowest[0];
      candidate_even = held_even[0];
      candidate_odd = held_odd[0];
      candidate_margin = held_margin[0];
      candidate_total = held_total[0];
      candidate_lane_total = held_total;
    end
  end else begin : merge
    // The odd mask of a lane pair exists only for K of 7 or more.
    logic                  odd_valid;
    logic [16:0]           merged_highest;
    logic [16:0]           merged_lowest;
    logic [15:0]           merged_even;
    logic [15:0]           merged_odd;
    logic [7:0][15:0]      merged_margin;
    logic [15:0]           merged_total;

    always_comb begin
      odd_valid = merge_token.mask_valid && merge_token.k > 4'd6;
      merged_highest = held_highest[0];
      merged_lowest = held_lowest[0];
      merged_even = held_even[0];
      merged_odd = held_odd[0];
      merged_margin = held_margin[0];
      merged_total = held_total[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (odd_valid && held_highest[lane] > merged_highest) begin
          merged_highest = held_highest[lane];
        end
        if (odd_valid && held_lowest[lane] > merged_lowest) begin
          merged_lowest = held_lowest[lane];
        end
        if (odd_valid && held_even[lane] > merged_even) begin
          merged_even = held_even[lane];
        end
        if (odd_valid && held_odd[lane] > merged_odd) begin
          merged_odd = held_odd[lane];
        end
        for (int m = 0; m < 8; m++) begin
          if (odd_valid && held_margin[lane][m] > merged_margin[m]) begin
            merged_margin[m] = held_margin[lane][m];
          end
        end
        if (odd_valid && held_total[lane] > merged_total) begin
          merged_total = held_total[lane];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      candidate_highest <= merged_highest;
      candidate_lowest <= merged_lowest;
      candidate_even <= merged_even;
      candidate_odd <= merged_odd;
      candidate_margin <= merged_margin;
      candidate_total <= merged_total;
      candidate_lane_total <= held_total;
    end
  end

  // Bits 1 to 10 select from magnitudes, each with the condition under which a
  // candidate counts towards a_j = b. A maximum that has not started holds zero.
  logic [15:0] offer [1:10][2];
  logic        offer_applies [1:10][2];
  logic        odd_lane_valid;
  logic [4:0]  running_cycle;

  always_comb begin
    odd_lane_valid = running_token.mask_valid && running_token.k > 4'd6;
    running_cycle = running_token.cycle;
    for (int b = 0; b < 2; b++) begin
      for (int j = 2; j <= 5; j++) begin
        offer[j][b] = candidate_margin[2 * (j - 2) + b];
        offer_applies[j][b] = running_token.mask_valid;
      end
      for (int j = 6; j <= 10; j++) begin
        offer[j][b] = candidate_total;
        if (LANES == 1) begin
          offer_applies[j][b] = running_token.mask_valid && running_cycle[j - 6] == b[0];
        end else if (j == 6) begin
          offer_applies[j][b] = b == 0 ? running_token.mask_valid : odd_lane_valid;
        end else begin
          offer_applies[j][b] = running_token.mask_valid && running_cycle[j - 7] == b[0];
        end
      end
    end
    offer[1][0] = candidate_even;
    offer[1][1] = candidate_odd;
    offer_applies[1][0] = running_token.mask_valid;
    offer_applies[1][1] = running_token.mask_valid;
    if (LANES > 1) begin
      offer[6][0] = candidate_lane_total[0];
      offer[6][1] = candidate_lane_total[LANES - 1];
    end
  end

  // running maxima
  logic [16:0] running_highest;
  logic [16:0] running_lowest;
  logic [15:0] running [1:10][2];

  always_ff @(posedge gated_clk) begin
    if (running_token.first || (running_token.mask_valid && candidate_highest > running_highest)) begin
      running_highest <= candidate_highest;
    end
    if (running_token.first || (running_token.mask_valid && candidate_lowest > running_lowest)) begin
      running_lowest <= candidate_lowest;
    end
    for (int j = 1; j <= 10; j++) begin
      for (int b = 0; b < 2; b++) begin
        if (running_token.first) begin
          running[j][b] <= offer_applies[j][b] ? offer[j][b] : 16'd0;
        end else if (offer_applies[j][b] && offer[j][b] > running[j][b]) begin
          running[j][b] <= offer[j][b];
        end
      end
    end
  end

  // LLRs. highest holds max C + 2^16 and lowest holds max(-C) + 2^16 - 1. A maximum that may
  // be one below its metric is rounded up to the parity of the soft sum, which highest shows,
  // before halving.
  logic              parity;
  logic [10:0][15:0] llr;
  result_t           result;

  always_comb begin
    parity = running_highest[0];
    llr[0] = half_difference(running_highest, running_lowest, parity);
    for (int j = 1; j <= 10; j++) begin
      llr[j] = half_difference({1'b0, running[j][0]}, {1'b0, running[j][1]}, parity);
    end
    for (int j = 0; j <= 10; j++) begin
      if (!final_token.decoded || 4'(j) >= final_token.k) begin
        llr[j] = 16'd0;
      end
    end
    result.llr = llr;
    result.k = final_token.k;
    result.tag = final_token.tag;
    result.status = final_token.status;
    result.decoded = final_token.decoded;
  end

  function automatic logic [15:0] half_difference(input logic [16:0] zero, input logic [16:0] one,
                                                  input logic parity);
    logic [1:0] rounding;
    rounding = 2'(zero[0] && !parity) + 2'(!(one[0] && !parity));
    return zero[16:1] + ~one[16:1] + 16'(rounding);
  endfunction

  // result register, its valid flag on the free clock
  logic    write;
  result_t held_result;

  assign write = occupied[FINAL] && final_token.last;

  always_ff @(posedge gated_clk) begin
    if (write) begin
      held_result <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else if (write && clock_enable) begin
      llr_valid <= 1'b1;
    end else if (llr_ready) begin
      llr_valid <= 1'b0;
    end
  end

  assign llr_values = held_result.llr;
  assign llr_k = held_result.k;
  assign llr_tag = held_result.tag;
  assign llr_status = held_result.status;
  assign llr_decoded = held_result.decoded;

  // Clock gate. A result that would meet a full result register stops the gated clock
  // for that cycle, which stalls the whole search. The enable is registered a cycle
  // ahead, and a reset holds it open so that the gated registers see the reset.
  logic result_held_next;
  logic write_next;
  logic busy;

  always_comb begin
    result_held_next = (llr_valid && !llr_ready) || (write && clock_enable);
    if (clock_enable) begin
      write_next = occupied[FINAL - 1] && before_final_token.last;
    end else begin
      write_next = write;
    end
    busy = soft_valid || waiting_valid || active || (|occupied);
  end

  always_ff @(posedge clk) begin
    clock_enable <= rst || (busy && !(result_held_next && write_next));
  end

  pucch_icg gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
