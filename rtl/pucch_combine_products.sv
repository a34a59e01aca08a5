module pucch_combine_products (
  input  logic        clk,
  input  logic [63:0] samples,
  input  logic [7:0]  one [8],
  input  logic [7:0]  two [8],
  input  logic [7:0]  negative [8],
  input  logic [3:0]  real_negatives,
  input  logic [3:0]  imaginary_negatives,
  input  logic        restart,
  output logic [33:0] real_sum,
  output logic [33:0] real_carry,
  output logic [33:0] imaginary_sum,
  output logic [33:0] imaginary_carry
);

  // Booth rows are unsigned: each keeps bits 15:0 of its signed value and the inverted sign at
  // bit 16, and the -2^16 that this leaves per row is summed into the constant BIAS. The +1 of a
  // negative row goes two bits below the next row of its product. The +1 of the last rows and
  // the bias of both halves enter once per RE through the restart input of the second stage, so
  // that each tree takes 32 rows, a power of two for the 4:2 compressors.
  localparam int DIGITS = 8;
  localparam int TREE_ROWS = 4 * DIGITS;
  localparam int STAGE1_ROWS = 8;
  localparam longint SIGN_WEIGHTS = ((64'd1 << 16) - 64'd1) / 3 << 18;
  localparam logic [33:0] TWICE_BIAS = 34'(-2 * SIGN_WEIGHTS);

  // 4:2 compressor, the lateral carry from three inputs only
  function automatic logic [67:0] compress4(input logic [33:0] w, input logic [33:0] x, input logic [33:0] y,
                                            input logic [33:0] z);
    logic [33:0] partial;
    logic [33:0] lateral;
    logic [33:0] majority;
    partial = w ^ x ^ y;
    majority = (w & x) | (w & y) | (x & y);
    lateral = {majority[32:0], 1'b0};
    majority = (partial & z) | (partial & lateral) | (z & lateral);
    return {majority[32:0], 1'b0, partial ^ (z ^ lateral)};
  endfunction

  // booth rows: weight m is wr or wi of stream m / 2, and the real tree takes yr wr + yi wi,
  // the imaginary tree yi wr - yr wi
  // Only weights 0 to 3 are read. Combine turns weights 4 to 7 into their place for the
  // second half of the RE.
  logic signed [15:0] in_phase [2];
  logic signed [15:0] quadrature [2];
  logic [33:0]        rows [2][TREE_ROWS];

  assign in_phase[0] = signed'(samples[15:0]);
  assign quadrature[0] = signed'(samples[31:16]);
  assign in_phase[1] = signed'(samples[47:32]);
  assign quadrature[1] = signed'(samples[63:48]);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        for (int m = 0; m < 4; m++) begin
          logic signed [15:0] multiplicand;
          logic               flip;
          logic               sign;
          logic [16:0]        magnitude;
          logic [16:0]        selected;
          logic [33:0]        row;
          if (t == 0) begin
            multiplicand = m[0] ? quadrature[m / 2] : in_phase[m / 2];
          end else begin
            multiplicand = m[0] ? in_phase[m / 2] : quadrature[m / 2];
          end
          flip = t == 1 && m[0];
          sign = negative[m][j] ^ flip;
          magnitude = ({17{one[m][j]}} & {multiplicand[15], multiplicand})
                      | ({17{two[m][j]}} & {multiplicand, 1'b0});
          selected = magnitude ^ {17{sign}};
          row = 34'({~selected[16], selected[15:0]}) << (2 * j);
          if (j > 0) begin
            row[2 * j - 2] = negative[m][j - 1] ^ flip;
          end
          rows[t][4 * j + m] = row;
        end
      end
    end
  end

  // first stage: thirty-two rows to eight in each tree, registered
  logic [33:0] partial [2][STAGE1_ROWS];

  for (genvar t = 0; t < 2; t++) begin : trees
    logic [33:0] middle [TREE_ROWS / 2];

    for (genvar g = 0; g < TREE_ROWS / 4; g++) begin : first
      assign {middle[2 * g + 1], middle[2 * g]}
        = compress4(rows[t][4 * g], rows[t][4 * g + 1], rows[t][4 * g + 2], rows[t][4 * g + 3]);
    end

    always_ff @(posedge clk) begin
      for (int g = 0; g < STAGE1_ROWS / 2; g++) begin
        {partial[t][2 * g + 1], partial[t][2 * g]}
          <= compress4(middle[4 * g], middle[4 * g + 1], middle[4 * g + 2], middle[4 * g + 3]);
      end
    end
  end

  // Second stage: eight rows to two, then the first half of the RE, or the correction, joins
  // at the last level where it is not on the longest path. Bits 1:0 of a carry row are always
  // zero, so they are not stored.
  logic [33:0] sum [2];
  logic [33:2] carry [2];
  logic [33:0] correction [2];

  assign correction[0] = TWICE_BIAS | (34'(real_negatives) << 14);
  assign correction[1] = TWICE_BIAS | (34'(imaginary_negatives) << 14);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic [67:0] first0;
      logic [67:0] first1;
      logic [67:0] second;
      logic [67:0] third;
      first0 = compress4(partial[t][0], partial[t][1], partial[t][2], partial[t][3]);
      first1 = compress4(partial[t][4], partial[t][5], partial[t][6], partial[t][7]);
      second = compress4(first0[33:0], first0[67:34], first1[33:0], first1[67:34]);
      third = compress4(restart ? correction[t] : sum[t], restart ? '0 : {carry[t], 2'b00}, second[33:0], second[67:34]);
      sum[t] <= third[33:0];
      carry[t] <= third[67:36];
    end
  end

  assign real_sum = sum[0];
  assign real_carry = {carry[0], 2'b00};
  assign imaginary_sum = sum[1];
  assign imaginary_carry = {carry[1], 2'b00};

endmodule
