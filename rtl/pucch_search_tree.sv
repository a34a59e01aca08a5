module pucch_search_tree (
  input  logic                  clk,
  input  logic [3:0]            k,
  input  logic [31:0][15:0]     partial,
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
  logic [3:0] allowed;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      allowed[d] = k > 4'(d + 2);
    end
  end

  // last butterfly, over index bit 0
  logic signed [15:0] upper [16];
  logic signed [15:0] lower [16];
  logic signed [16:0] sum [16];
  logic signed [16:0] difference [16];

  // Magnitudes are kept in ones' complement. Every metric of a UCI has the parity of the
  // soft sum, so rounding a maximum up to that parity afterwards gives the exact value.
  logic [15:0][15:0] even_magnitude;
  logic [15:0][15:0] odd_magnitude;
  logic [15:0][15:0] pair_magnitude;
  logic [15:0][16:0] pair_high;
  logic [15:0][16:0] pair_low;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      upper[w] = $signed(partial[2 * w]);
      lower[w] = $signed(partial[2 * w + 1]);
      sum[w] = upper[w] + lower[w];
      difference[w] = upper[w] - lower[w];
      even_magnitude[w] = sum[w][15:0] ^ {16{sum[w][16]}};
      odd_magnitude[w] = difference[w][15:0] ^ {16{difference[w][16]}};

      // the larger magnitude of the pair follows from the input signs
      if (upper[w][15] == lower[w][15]) begin
        pair_magnitude[w] = even_magnitude[w];
      end else begin
        pair_magnitude[w] = odd_magnitude[w];
      end

      // signed pair maximum as offset binary, pair minimum as its negation less one
      if (lower[w][15]) begin
        pair_high[w] = {~difference[w][16], difference[w][15:0]};
        pair_low[w] = {sum[w][16], ~sum[w][15:0]};
      end else begin
        pair_high[w] = {~sum[w][16], sum[w][15:0]};
        pair_low[w] = {difference[w][16], ~difference[w][15:0]};
      end
    end
  end

  // level over w bit 0, pair magnitudes held for the next stage
  logic [7:0][16:0] high_second;
  logic [7:0][16:0] low_second;
  logic [7:0][15:0] even_second;
  logic [7:0][15:0] odd_second;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      high_second[i] = larger(pair_high[2 * i], pair_high[2 * i + 1], allowed[0]);
      low_second[i] = larger(pair_low[2 * i], pair_low[2 * i + 1], allowed[0]);
      even_second[i] = larger_magnitude(even_magnitude[2 * i], even_magnitude[2 * i + 1], allowed[0]);
      odd_second[i] = larger_magnitude(odd_magnitude[2 * i], odd_magnitude[2 * i + 1], allowed[0]);
    end
  end

  logic [7:0][16:0] high_second_held;
  logic [7:0][16:0] low_second_held;
  logic [7:0][15:0] even_second_held;
  logic [7:0][15:0] odd_second_held;
  logic [15:0][15:0] pair_held;
  logic [3:0]  allowed_second_held;

  always_ff @(posedge clk) begin
    high_second_held <= high_second;
    low_second_held <= low_second;
    even_second_held <= even_second;
    odd_second_held <= odd_second;
    pair_held <= pair_magnitude;
    allowed_second_held <= allowed;
  end

  // Pair magnitudes feed the maxima of each w bit. A block of pairs carries the maximum
  // for either value of every w bit already merged, and its own overall maximum.
  logic [15:0] margin_second [8][2];
  logic [7:0][15:0] total_second;
  logic [15:0] margin_third [4][2][2];
  logic [3:0][15:0] total_third;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      margin_second[i][0] = pair_held[2 * i];
      margin_second[i][1] = pair_held[2 * i + 1];
      total_second[i] = larger_magnitude(pair_held[2 * i], pair_held[2 * i + 1], allowed_second_held[0]);
    end
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 2; b++) begin
        margin_third[i][0][b] = larger_magnitude(margin_second[2 * i][b], margin_second[2 * i + 1][b], allowed_second_held[1]);
        margin_third[i][1][b] = total_second[2 * i + b];
      end
      total_third[i] = larger_magnitude(total_second[2 * i], total_second[2 * i + 1], allowed_second_held[1]);
    end
  end

  // levels over w bits 1 and 2
  logic [3:0][16:0] high_third;
  logic [3:0][16:0] low_third;
  logic [3:0][15:0] even_third;
  logic [3:0][15:0] odd_third;
  logic [1:0][16:0] high_fourth;
  logic [1:0][16:0] low_fourth;
  logic [1:0][15:0] even_fourth;
  logic [1:0][15:0] odd_fourth;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high_third[i] = larger(high_second_held[2 * i], high_second_held[2 * i + 1], allowed_second_held[1]);
      low_third[i] = larger(low_second_held[2 * i], low_second_held[2 * i + 1], allowed_second_held[1]);
      even_third[i] = larger_magnitude(even_second_held[2 * i], even_second_held[2 * i + 1], allowed_second_held[1]);
      odd_third[i] = larger_magnitude(odd_second_held[2 * i], odd_second_held[2 * i + 1], allowed_second_held[1]);
    end
    for (int i = 0; i < 2; i++) begin
      high_fourth[i] = larger(high_third[2 * i], high_third[2 * i + 1], allowed_second_held[2]);
      low_fourth[i] = larger(low_third[2 * i], low_third[2 * i + 1], allowed_second_held[2]);
      even_fourth[i] = larger_magnitude(even_third[2 * i], even_third[2 * i + 1], allowed_second_held[2]);
      odd_fourth[i] = larger_magnitude(odd_third[2 * i], odd_third[2 * i + 1], allowed_second_held[2]);
    end
  end

  logic [1:0][16:0] high_fourth_held;
  logic [1:0][16:0] low_fourth_held;
  logic [1:0][15:0] even_fourth_held;
  logic [1:0][15:0] odd_fourth_held;
  logic [15:0] margin_third_held [4][2][2];
  logic [3:0][15:0] total_third_held;
  logic [3:2]  allowed_fourth_held;

  always_ff @(posedge clk) begin
    high_fourth_held <= high_fourth;
    low_fourth_held <= low_fourth;
    even_fourth_held <= even_fourth;
    odd_fourth_held <= odd_fourth;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 2; b++) begin
          margin_third_held[i][p][b] <= margin_third[i][p][b];
        end
      end
    end
    total_third_held <= total_third;
    allowed_fourth_held <= allowed_second_held[3:2];
  end

  // last levels
  logic [15:0] margin_fourth [2][3][2];
  logic [1:0][15:0] total_fourth;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          margin_fourth[i][p][b] = larger_magnitude(margin_third_held[2 * i][p][b], margin_third_held[2 * i + 1][p][b], allowed_fourth_held[2]);
        end
        margin_fourth[i][2][b] = total_third_held[2 * i + b];
      end
      total_fourth[i] = larger_magnitude(total_third_held[2 * i], total_third_held[2 * i + 1], allowed_fourth_held[2]);
    end
    highest = larger(high_fourth_held[0], high_fourth_held[1], allowed_fourth_held[3]);
    lowest = larger(low_fourth_held[0], low_fourth_held[1], allowed_fourth_held[3]);
    even_largest = larger_magnitude(even_fourth_held[0], even_fourth_held[1], allowed_fourth_held[3]);
    odd_largest = larger_magnitude(odd_fourth_held[0], odd_fourth_held[1], allowed_fourth_held[3]);
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 3; p++) begin
        margin_largest[2 * p + b] = larger_magnitude(margin_fourth[0][p][b], margin_fourth[1][p][b], allowed_fourth_held[3]);
      end
      margin_largest[6 + b] = total_fourth[b];
    end
    total_largest = larger_magnitude(total_fourth[0], total_fourth[1], allowed_fourth_held[3]);
  end

endmodule
