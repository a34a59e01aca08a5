module pucch_chol_update (
  input  logic               clk,
  input  logic [8:0]         one_re,
  input  logic [8:0]         two_re,
  input  logic [8:0]         negative_re,
  input  logic [8:0]         one_im,
  input  logic [8:0]         two_im,
  input  logic [8:0]         negative_im,
  input  logic [8:0]         one_re_b,
  input  logic [8:0]         two_re_b,
  input  logic [8:0]         negative_re_b,
  input  logic [8:0]         one_im_b,
  input  logic [8:0]         two_im_b,
  input  logic [8:0]         negative_im_b,
  input  logic               conj,
  input  logic signed [23:0] y_re,
  input  logic signed [23:0] y_im,
  input  logic signed [23:0] acc_re,
  input  logic signed [23:0] acc_im,
  output logic signed [23:0] result_re,
  output logic signed [23:0] result_im
);

  localparam int WIDTH = 43;
  localparam int DIGITS = 9;
  localparam int ROWS = 2 * DIGITS + 1;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  logic [DIGITS-1:0]     sign_first;
  logic [DIGITS-1:0]     sign_second;
  logic [DIGITS-1:0]     sign_first_b;
  logic [DIGITS-1:0]     sign_second_b;
  rows_t                 rows_re;
  rows_t                 rows_im;
  logic [5:0][WIDTH-1:0] partial_re;
  logic [5:0][WIDTH-1:0] partial_im;
  logic [1:0][WIDTH-1:2] pair_re;
  logic [1:0][WIDTH-1:2] pair_im;
  row_t                  total_re;
  row_t                  total_im;
  logic signed [34:0]    sum_re;
  logic signed [34:0]    sum_im;

  // rows of the negated product, so that the accumulator can join at the end, with x = a + jb as
  // digits and b negated under conj (-re = -a y_re + b y_im and -im = -a y_im - b y_re)
  // The digits come twice, equal, one copy for the rows of each product: a digit register drove about
  // 50 row bits and missed placed timing (run 014).
  assign sign_first = ~negative_re;
  assign sign_second = negative_im ^ {DIGITS{conj}};
  assign sign_first_b = ~negative_re_b;
  assign sign_second_b = negative_im_b ^ {DIGITS{conj}};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      rows_re[k] = place(one_re[k], two_re[k], sign_first[k], y_re, k) | carry(sign_first, k);
      rows_re[DIGITS + k] = place(one_im[k], two_im[k], sign_second[k], y_im, k) | carry(sign_second, k);
      rows_im[k] = place(one_re_b[k], two_re_b[k], sign_first_b[k], y_im, k) | carry(sign_first_b, k);
      rows_im[DIGITS + k] = place(one_im_b[k], two_im_b[k], !sign_second_b[k], y_re, k)
                            | carry(~sign_second_b, k);
    end
    rows_re[ROWS - 1] = constant_row(sign_first[DIGITS - 1], sign_second[DIGITS - 1]);
    rows_im[ROWS - 1] = constant_row(sign_first_b[DIGITS - 1], !sign_second_b[DIGITS - 1]);
  end

  // carry-save reduction to six rows, then to two
  always_ff @(posedge clk) begin
    partial_re <= reduce(rows_re);
    partial_im <= reduce(rows_im);
  end

  // Bits 1:0 of both rows are not held. They fall below the rounding shift, and the carry row is
  // zero there, so nothing carries out of them.
  always_ff @(posedge clk) begin
    pair_re <= upper(pair(partial_re));
    pair_im <= upper(pair(partial_im));
  end

  // acc - rs(p, 8) is taken as (256 acc - p + 127) >> 8, with the 127 in the constant row
  assign total_re = finish({pair_re[1], 2'b00, pair_re[0], 2'b00}, acc_re);
  assign total_im = finish({pair_im[1], 2'b00, pair_im[0], 2'b00}, acc_im);

  always_ff @(posedge clk) begin
    sum_re <= 35'($signed(total_re) >>> 8);
    sum_im <= 35'($signed(total_im) >>> 8);
  end

  assign result_re = saturate(sum_re);
  assign result_im = saturate(sum_im);

  // digit times y at 4^k with its sign bit inverted, while the row's -2^24 and the +1 of a
  // negative digit are added in other rows
  function automatic row_t place(input logic one, input logic two, input logic negative,
                                 input logic signed [23:0] y, input int k);
    logic [24:0] magnitude;
    logic [24:0] signed_value;
    magnitude = one ? {y[23], y} : (two ? {y, 1'b0} : 25'd0);
    signed_value = magnitude ^ {25{negative}};
    return row_t'({~signed_value[24], signed_value[23:0]}) << (2 * k);
  endfunction

  // the +1 of a negative digit rides in the free low bits of the next row
  function automatic row_t carry(input logic [DIGITS-1:0] signs, input int k);
    logic [DIGITS-1:0] shifted;
    shifted = {signs[DIGITS-2:0], 1'b0};
    return row_t'(shifted[k]) << (2 * k) >> 2;
  endfunction

  // sign corrections of both row sets, the +1 of both last digits, and 127 for the rounding
  function automatic row_t constant_row(input logic last_first, input logic last_second);
    row_t correction;
    correction = '0;
    for (int k = 0; k < DIGITS; k++) begin
      correction = correction - (row_t'(2) << (24 + 2 * k));
    end
    return correction | ((row_t'(last_first) + row_t'(last_second)) << 16) | row_t'(127);
  endfunction

  function automatic logic [5:0][WIDTH-1:0] reduce(input rows_t rows);
    logic [12:0][WIDTH-1:0] level1;
    logic [8:0][WIDTH-1:0] level2;
    logic [5:0][WIDTH-1:0] level3;
    for (int g = 0; g < 6; g++) begin
      {level1[2 * g], level1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[12] = rows[18];
    for (int g = 0; g < 4; g++) begin
      {level2[2 * g], level2[2 * g + 1]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[8] = level1[12];
    for (int g = 0; g < 3; g++) begin
      {level3[2 * g], level3[2 * g + 1]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    return level3;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] pair(input logic [5:0][WIDTH-1:0] rows);
    logic [3:0][WIDTH-1:0] level1;
    logic [2:0][WIDTH-1:0] level2;
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    return compress(level2[0], level2[1], level2[2]);
  endfunction

  function automatic logic [1:0][WIDTH-1:2] upper(input logic [1:0][WIDTH-1:0] rows);
    return {rows[1][WIDTH-1:2], rows[0][WIDTH-1:2]};
  endfunction

  // the two rows and the accumulator at 2^8, added
  function automatic row_t finish(input logic [1:0][WIDTH-1:0] rows, input logic signed [23:0] acc);
    row_t sum;
    row_t carries;
    {sum, carries} = compress(rows[0], rows[1], {{11{acc[23]}}, acc, 8'd0});
    return sum + carries;
  endfunction

  function automatic logic [2 * WIDTH - 1:0] compress(input row_t a, input row_t b, input row_t c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic signed [23:0] saturate(input logic signed [34:0] value);
    if (value[34:23] == {12{value[34]}}) begin
      return value[23:0];
    end
    return value[34] ? -24'sd8388608 : 24'sd8388607;
  endfunction

endmodule
