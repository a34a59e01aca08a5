module pucch_combine_products (
  input  logic        clk,
  input  logic [63:0] samples,
  input  logic [7:0]  one [8],
  input  logic [7:0]  two [8],
  input  logic [7:0]  negative [8],
  input  logic        restart,
  output logic [33:0] real_sum,
  output logic [33:0] real_carry,
  output logic [33:0] imaginary_sum,
  output logic [33:0] imaginary_carry
);

  // Booth rows are unsigned: each keeps bits 15:0 of its signed value and the inverted sign at
  // bit 16, and the -2^16 that this leaves per row is summed into the constant BIAS. The +1 of a
  // negative row goes two bits below the next row of its product, and for the last rows it is
  // counted into bits 16:14 of the correction row, which are zero in BIAS.
  localparam int DIGITS = 8;
  localparam int TREE_ROWS = 4 * DIGITS + 1;
  localparam int STAGE1_LEVELS = 4;
  localparam int STAGE1_ROWS = 7;
  localparam longint SIGN_WEIGHTS = ((64'd1 << 16) - 64'd1) / 3 << 18;
  localparam logic [33:0] BIAS = 34'(-SIGN_WEIGHTS);

  function automatic int reduced(input int count, input int levels);
    int rows;
    rows = count;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[32:0], 1'b0, x ^ y ^ z};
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
      logic [2:0] last_negative;
      last_negative = '0;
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
      for (int m = 0; m < 4; m++) begin
        last_negative = last_negative + 3'(negative[m][DIGITS - 1] ^ (t == 1 && m[0]));
      end
      rows[t][TREE_ROWS - 1] = BIAS | (34'(last_negative) << 14);
    end
  end

  // first stage: thirty-three rows to seven in each tree, registered
  logic [33:0] partial [2][STAGE1_ROWS];

  for (genvar t = 0; t < 2; t++) begin : trees
    for (genvar l = 0; l <= STAGE1_LEVELS; l++) begin : level
      logic [33:0] row [reduced(TREE_ROWS, l)];
    end

    // arrays are copied element by element, because Icarus assigns no whole unpacked array
    for (genvar r = 0; r < TREE_ROWS; r++) begin : inputs
      assign level[0].row[r] = rows[t][r];
    end

    for (genvar l = 1; l <= STAGE1_LEVELS; l++) begin : reduce
      localparam int COUNT = reduced(TREE_ROWS, l - 1);
      for (genvar g = 0; g < COUNT / 3; g++) begin : adder
        assign {level[l].row[2 * g + 1], level[l].row[2 * g]}
          = compress(level[l - 1].row[3 * g], level[l - 1].row[3 * g + 1], level[l - 1].row[3 * g + 2]);
      end
      for (genvar r = 0; r < COUNT % 3; r++) begin : pass
        assign level[l].row[2 * (COUNT / 3) + r] = level[l - 1].row[3 * (COUNT / 3) + r];
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < STAGE1_ROWS; r++) begin
        partial[t][r] <= level[STAGE1_LEVELS].row[r];
      end
    end
  end

  // second stage: seven rows and the first half of the RE to sum and carry
  logic [33:0] sum [2];
  logic [33:0] carry [2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic [67:0] first0;
      logic [67:0] first1;
      logic [67:0] first2;
      logic [67:0] second0;
      logic [67:0] second1;
      logic [67:0] third;
      logic [67:0] fourth;
      first0 = compress(partial[t][0], partial[t][1], partial[t][2]);
      first1 = compress(partial[t][3], partial[t][4], partial[t][5]);
      first2 = compress(partial[t][6], restart ? '0 : sum[t], restart ? '0 : carry[t]);
      second0 = compress(first0[33:0], first0[67:34], first1[33:0]);
      second1 = compress(first1[67:34], first2[33:0], first2[67:34]);
      third = compress(second0[33:0], second0[67:34], second1[33:0]);
      fourth = compress(third[33:0], third[67:34], second1[67:34]);
      sum[t] <= fourth[33:0];
      carry[t] <= fourth[67:34];
    end
  end

  assign real_sum = sum[0];
  assign real_carry = carry[0];
  assign imaginary_sum = sum[1];
  assign imaginary_carry = carry[1];

endmodule
