module pucch_chol_scale (
  input  logic               clk,
  input  logic signed [26:0] value_re,
  input  logic signed [26:0] value_im,
  input  logic [8:0]         one,
  input  logic [8:0]         two,
  input  logic [8:0]         negative,
  input  logic [1:0]         coarse,
  input  logic               narrow,
  output logic signed [23:0] result_re,
  output logic signed [23:0] result_im,
  output logic [8:0]         narrow_one_re,
  output logic [8:0]         narrow_two_re,
  output logic [8:0]         narrow_negative_re,
  output logic [8:0]         narrow_one_im,
  output logic [8:0]         narrow_two_im,
  output logic [8:0]         narrow_negative_im
);

  localparam int WIDTH = 44;
  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 1;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  logic [DIGITS-1:0]     carry;
  rows_t                 rows_re;
  rows_t                 rows_im;
  logic [4*WIDTH-1:1]    partial_re;
  logic [4*WIDTH-1:1]    partial_im;
  logic [1:0]            coarse_a;
  logic                  narrow_a;
  logic signed [43:0]    sum_re;
  logic signed [43:0]    sum_im;
  logic [2:0]            drop_b;
  logic                  narrow_b;

  // the +1 of a negative digit rides in the free low bits of the next row
  assign carry = {negative[DIGITS-2:0], 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      rows_re[k] = place(one[k], two[k], negative[k], value_re, k) | (row_t'(carry[k]) << (2 * k) >> 2);
      rows_im[k] = place(one[k], two[k], negative[k], value_im, k) | (row_t'(carry[k]) << (2 * k) >> 2);
    end
    rows_re[ROWS - 1] = constant_row(coarse);
    rows_im[ROWS - 1] = constant_row(coarse);
  end

  // Carry-save reduction to four rows. Bit 0 of the first row is not held, because the other
  // rows are zero there and the product drops at least 14 bits.
  always_ff @(posedge clk) begin
    partial_re <= (4 * WIDTH - 1)'(reduce(rows_re) >> 1);
    partial_im <= (4 * WIDTH - 1)'(reduce(rows_im) >> 1);
    coarse_a <= coarse;
    narrow_a <= narrow;
  end

  // add
  always_ff @(posedge clk) begin
    sum_re <= $signed(finish({partial_re, 1'b0}));
    sum_im <= $signed(finish({partial_im, 1'b0}));
    drop_b <= 3'b001 << coarse_a;
    narrow_b <= narrow_a;
  end

  // the value came shifted left by the fine part, so the product drops 22, 18 or 14 bits, and the
  // overflow of each choice is found beside the selection
  assign result_re = select_saturate(sum_re, drop_b, narrow_b);
  assign result_im = select_saturate(sum_im, drop_b, narrow_b);

  // Booth digits of a narrow result for the update unit. Each choice of the shift is coded
  // beside its overflow test, so the digits do not wait for the saturated value.
  logic [2:0][16:0] window_re;
  logic [2:0][16:0] window_im;
  logic [2:0]       over_re;
  logic [2:0]       over_im;
  logic [3:0][8:0]  one_re;
  logic [3:0][8:0]  two_re;
  logic [3:0][8:0]  negative_re;
  logic [3:0][8:0]  one_im;
  logic [3:0][8:0]  two_im;
  logic [3:0][8:0]  negative_im;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      window_re[c] = 17'(sum_re >>> (22 - 4 * c));
      window_im[c] = 17'(sum_im >>> (22 - 4 * c));
      over_re[c] = narrow_overflow(sum_re, c);
      over_im[c] = narrow_overflow(sum_im, c);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : choices
    pucch_chol_booth re_digits (
      .value(window_re[c]),
      .one(one_re[c]),
      .two(two_re[c]),
      .negative(negative_re[c])
    );

    pucch_chol_booth im_digits (
      .value(window_im[c]),
      .one(one_im[c]),
      .two(two_im[c]),
      .negative(negative_im[c])
    );
  end

  // the saturated values are -65536 and 65535
  pucch_chol_booth re_saturated (
    .value(sum_re[43] ? 17'h10000 : 17'h0ffff),
    .one(one_re[3]),
    .two(two_re[3]),
    .negative(negative_re[3])
  );

  pucch_chol_booth im_saturated (
    .value(sum_im[43] ? 17'h10000 : 17'h0ffff),
    .one(one_im[3]),
    .two(two_im[3]),
    .negative(negative_im[3])
  );

  always_comb begin
    narrow_one_re = '0;
    narrow_two_re = '0;
    narrow_negative_re = '0;
    narrow_one_im = '0;
    narrow_two_im = '0;
    narrow_negative_im = '0;
    for (int c = 0; c < 4; c++) begin
      if (c < 3 ? drop_b[c] && !(|(drop_b & over_re)) : |(drop_b & over_re)) begin
        narrow_one_re |= one_re[c];
        narrow_two_re |= two_re[c];
        narrow_negative_re |= negative_re[c];
      end
      if (c < 3 ? drop_b[c] && !(|(drop_b & over_im)) : |(drop_b & over_im)) begin
        narrow_one_im |= one_im[c];
        narrow_two_im |= two_im[c];
        narrow_negative_im |= negative_im[c];
      end
    end
  end

  // digit times the value at 4^k with its sign bit inverted, while the row's -2^27 and the +1 of a
  // negative digit are added in other rows
  function automatic row_t place(input logic one_value, input logic two_values, input logic negative_digit,
                                 input logic signed [26:0] value, input int k);
    logic [27:0] magnitude;
    logic [27:0] signed_value;
    magnitude = one_value ? {value[26], value} : (two_values ? {value, 1'b0} : 28'd0);
    signed_value = magnitude ^ {28{negative_digit}};
    return row_t'({~signed_value[27], signed_value[26:0]}) << (2 * k);
  endfunction

  // sign corrections of the rows and the rounding half
  function automatic row_t constant_row(input logic [1:0] amount);
    row_t correction;
    correction = '0;
    for (int k = 0; k < DIGITS; k++) begin
      correction = correction - (row_t'(1) << (27 + 2 * k));
    end
    return correction | (row_t'(1) << (5'd21 - {1'b0, amount, 2'b00}));
  endfunction

  function automatic logic [3:0][WIDTH-1:0] reduce(input rows_t rows);
    logic [6:0][WIDTH-1:0] level1;
    logic [4:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    for (int g = 0; g < 3; g++) begin
      {level1[2 * g], level1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[6] = rows[9];
    for (int g = 0; g < 2; g++) begin
      {level2[2 * g], level2[2 * g + 1]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[4] = level1[6];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    return level3;
  endfunction

  function automatic row_t finish(input logic [3:0][WIDTH-1:0] rows);
    row_t first_sum;
    row_t first_carries;
    row_t sum;
    row_t carries;
    {first_sum, first_carries} = compress(rows[0], rows[1], rows[2]);
    {sum, carries} = compress(first_sum, first_carries, rows[3]);
    return sum + carries;
  endfunction

  function automatic logic [2 * WIDTH - 1:0] compress(input row_t a, input row_t b, input row_t c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic narrow_overflow(input logic signed [43:0] sum, input int c);
    logic signed [29:0] choice;
    choice = 30'(sum >>> (22 - 4 * c));
    return choice[29:16] != {14{choice[29]}};
  endfunction

  function automatic logic signed [23:0] select_saturate(input logic signed [43:0] sum, input logic [2:0] drop,
                                                         input logic narrow_range);
    logic signed [29:0] shifted;
    logic               overflow;
    logic signed [29:0] choice;
    shifted = '0;
    overflow = 1'b0;
    for (int c = 0; c < 3; c++) begin
      choice = 30'(sum >>> (22 - 4 * c));
      if (drop[c]) begin
        shifted |= choice;
        overflow |= narrow_range ? (choice[29:16] != {14{choice[29]}}) : (choice[29:23] != {7{choice[29]}});
      end
    end
    if (!overflow) begin
      return narrow_range ? 24'($signed(shifted[16:0])) : shifted[23:0];
    end
    if (narrow_range) begin
      return sum[43] ? -24'sd65536 : 24'sd65535;
    end
    return sum[43] ? -24'sd8388608 : 24'sd8388607;
  endfunction

endmodule
