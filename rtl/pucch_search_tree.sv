module pucch_search_tree (
  input  logic                  clk,
  input  logic [3:0]            k,
  input  logic [15:0][16:0]     sum,
  input  logic [15:0][16:0]     difference,
  input  logic [15:0]           upper_negative,
  input  logic [15:0]           lower_negative,
  input  logic                  swapped,
  output logic [16:0]           highest,
  output logic [16:0]           lowest,
  output logic [15:0]           even_largest,
  output logic [15:0]           odd_largest,
  output logic [7:0][15:0]      margin_largest,
  output logic [15:0]           total_largest
);

  // b wins only when the index bit that it stands for may be nonzero
  function automatic logic [16:0] larger(input logic [16:0] a, input logic [16:0] b, input logic allowed);
    if (allowed && b > a) begin
      larger = b;
    end else begin
      larger = a;
    end
  endfunction

  function automatic logic [15:0] larger_magnitude(input logic [15:0] a, input logic [15:0] b, input logic allowed);
    if (allowed && b > a) begin
      larger_magnitude = b;
    end else begin
      larger_magnitude = a;
    end
  endfunction

  // Bit d of the pair index w is code bit u(d + 1), allowed when K exceeds d + 2.
  logic [3:0] allowed [2:5];
  logic       swapped_stage [3:5];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      allowed[2][d] <= k > 4'(d + 2);
    end
    swapped_stage[3] <= swapped;
    for (int stage = 3; stage <= 5; stage++) begin
      allowed[stage] <= allowed[stage - 1];
    end
    for (int stage = 4; stage <= 5; stage++) begin
      swapped_stage[stage] <= swapped_stage[stage - 1];
    end
  end

  // Magnitudes are kept in ones' complement, and the smaller of a pair is negated the same
  // way, so a value may be one below the metric. Every metric of a UCI has the parity of the
  // soft sum, so rounding a maximum up to that parity afterwards gives the exact value.
  logic [16:0]       sum_word [16];
  logic [16:0]       difference_word [16];
  logic [15:0][15:0] sum_magnitude;
  logic [15:0][15:0] difference_magnitude;
  logic [15:0][15:0] pair_magnitude;
  logic [15:0][16:0] pair_top;
  logic [15:0][16:0] pair_bottom;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      sum_word[w] = sum[w];
      difference_word[w] = difference[w];
      sum_magnitude[w] = sum_word[w][15:0] ^ {16{sum_word[w][16]}};
      difference_magnitude[w] = difference_word[w][15:0] ^ {16{difference_word[w][16]}};
      if (upper_negative[w] == lower_negative[w]) begin
        pair_magnitude[w] = sum_magnitude[w];
      end else begin
        pair_magnitude[w] = difference_magnitude[w];
      end

      // larger of the pair as offset binary, smaller as its negation less one
      if (lower_negative[w]) begin
        pair_top[w] = {~difference_word[w][16], difference_word[w][15:0]};
        pair_bottom[w] = {sum_word[w][16], ~sum_word[w][15:0]};
      end else begin
        pair_top[w] = {~sum_word[w][16], sum_word[w][15:0]};
        pair_bottom[w] = {difference_word[w][16], ~difference_word[w][15:0]};
      end
    end
  end

  // level over w bit 0
  logic [7:0][16:0] top_second;
  logic [7:0][16:0] bottom_second;
  logic [7:0][15:0] sum_second;
  logic [7:0][15:0] difference_second;
  logic [7:0][15:0] total_second;
  logic [15:0][15:0] pair_second;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      top_second[i] <= larger(pair_top[2 * i], pair_top[2 * i + 1], allowed[2][0]);
      bottom_second[i] <= larger(pair_bottom[2 * i], pair_bottom[2 * i + 1], allowed[2][0]);
      sum_second[i] <= larger_magnitude(sum_magnitude[2 * i], sum_magnitude[2 * i + 1], allowed[2][0]);
      difference_second[i] <= larger_magnitude(difference_magnitude[2 * i], difference_magnitude[2 * i + 1], allowed[2][0]);
      total_second[i] <= larger_magnitude(pair_magnitude[2 * i], pair_magnitude[2 * i + 1], allowed[2][0]);
    end
    pair_second <= pair_magnitude;
  end

  // Level over w bit 1. A block of pairs carries the maximum for either value of every
  // w bit already merged, and its own overall maximum.
  logic [3:0][16:0] top_third;
  logic [3:0][16:0] bottom_third;
  logic [3:0][15:0] sum_third;
  logic [3:0][15:0] difference_third;
  logic [15:0]      margin_third [4][2][2];
  logic [3:0][15:0] total_third;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      top_third[i] <= larger(top_second[2 * i], top_second[2 * i + 1], allowed[3][1]);
      bottom_third[i] <= larger(bottom_second[2 * i], bottom_second[2 * i + 1], allowed[3][1]);
      sum_third[i] <= larger_magnitude(sum_second[2 * i], sum_second[2 * i + 1], allowed[3][1]);
      difference_third[i] <= larger_magnitude(difference_second[2 * i], difference_second[2 * i + 1], allowed[3][1]);
      for (int b = 0; b < 2; b++) begin
        margin_third[i][0][b] <= larger_magnitude(pair_second[4 * i + b], pair_second[4 * i + 2 + b], allowed[3][1]);
        margin_third[i][1][b] <= total_second[2 * i + b];
      end
      total_third[i] <= larger_magnitude(total_second[2 * i], total_second[2 * i + 1], allowed[3][1]);
    end
  end

  // level over w bit 2
  logic [1:0][16:0] top_fourth;
  logic [1:0][16:0] bottom_fourth;
  logic [1:0][15:0] sum_fourth;
  logic [1:0][15:0] difference_fourth;
  logic [15:0]      margin_fourth [2][3][2];
  logic [1:0][15:0] total_fourth;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      top_fourth[i] <= larger(top_third[2 * i], top_third[2 * i + 1], allowed[4][2]);
      bottom_fourth[i] <= larger(bottom_third[2 * i], bottom_third[2 * i + 1], allowed[4][2]);
      sum_fourth[i] <= larger_magnitude(sum_third[2 * i], sum_third[2 * i + 1], allowed[4][2]);
      difference_fourth[i] <= larger_magnitude(difference_third[2 * i], difference_third[2 * i + 1], allowed[4][2]);
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          margin_fourth[i][p][b] <= larger_magnitude(margin_third[2 * i][p][b], margin_third[2 * i + 1][p][b], allowed[4][2]);
        end
        margin_fourth[i][2][b] <= total_third[2 * i + b];
      end
      total_fourth[i] <= larger_magnitude(total_third[2 * i], total_third[2 * i + 1], allowed[4][2]);
    end
  end

  // level over w bit 3, with the sum and the difference swapped by the owed signs of the pair
  logic [15:0] sum_last;
  logic [15:0] difference_last;

  always_comb begin
    highest = larger(top_fourth[0], top_fourth[1], allowed[5][3]);
    lowest = larger(bottom_fourth[0], bottom_fourth[1], allowed[5][3]);
    sum_last = larger_magnitude(sum_fourth[0], sum_fourth[1], allowed[5][3]);
    difference_last = larger_magnitude(difference_fourth[0], difference_fourth[1], allowed[5][3]);
    even_largest = swapped_stage[5] ? difference_last : sum_last;
    odd_largest = swapped_stage[5] ? sum_last : difference_last;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 3; p++) begin
        margin_largest[2 * p + b] = larger_magnitude(margin_fourth[0][p][b], margin_fourth[1][p][b], allowed[5][3]);
      end
      margin_largest[6 + b] = total_fourth[b];
    end
    total_largest = larger_magnitude(total_fourth[0], total_fourth[1], allowed[5][3]);
  end

endmodule
