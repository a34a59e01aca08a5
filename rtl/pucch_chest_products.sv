module pucch_chest_products (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               unit_enable,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [18:0] a [4],
  input  logic signed [18:0] b [4],
  input  logic               subtract,
  input  logic        [40:0] addend,
  output logic signed [40:0] total
);

  // Booth rows are unsigned: each keeps bits 18:0 of its signed value and the inverted sign at
  // bit 19, and the -2^19 that this leaves per row is summed into the constant BIAS. The +1 of a
  // negative row goes two bits below the next row of its product, and for the last rows it is
  // counted into bits 20:18 of the correction row, which are zero in BIAS.
  localparam int DIGITS = 10;
  localparam int BOOTH_ROWS = 4 * DIGITS;
  localparam int STAGE1_ROWS = 10;
  localparam longint SIGN_WEIGHTS = ((64'd1 << 20) - 64'd1) / 3 << 21;
  localparam logic [40:0] BIAS = 41'(-SIGN_WEIGHTS);

  function automatic logic [81:0] compress(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    logic [40:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[39:0], 1'b0, x ^ y ^ z};
  endfunction

  // 4:2 compressor, the lateral carry from three inputs only
  function automatic logic [81:0] compress4(input logic [40:0] w, input logic [40:0] x, input logic [40:0] y,
                                            input logic [40:0] z);
    logic [40:0] partial;
    logic [40:0] lateral;
    logic [40:0] majority;
    partial = w ^ x ^ y;
    majority = (w & x) | (w & y) | (x & y);
    lateral = {majority[39:0], 1'b0};
    majority = (partial & z) | (partial & lateral) | (z & lateral);
    return {majority[39:0], 1'b0, partial ^ (z ^ lateral)};
  endfunction

  // operands, with the multipliers booth-encoded
  logic signed [18:0] multiplicand [4];
  logic [DIGITS-1:0]  one [4];
  logic [DIGITS-1:0]  two [4];
  logic [DIGITS-1:0]  negative [4];
  logic               operand_clk;

  pucch_icg operand_gate (
    .clk(free_clk),
    .enable(unit_enable & (rst | load)),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [20:0] bits;
      bits = {b[m][18], b[m], 1'b0};
      multiplicand[m] <= a[m];
      for (int j = 0; j < DIGITS; j++) begin
        one[m][j] <= bits[2 * j + 1] ^ bits[2 * j];
        two[m][j] <= (bits[2 * j + 2] ^ bits[2 * j + 1]) & ~(bits[2 * j + 1] ^ bits[2 * j]);
        negative[m][j] <= bits[2 * j + 2] ^ (subtract & m[0]);
      end
    end
  end

  // booth rows, ordered by digit so that each adder takes rows of one weight
  logic [40:0] booth [BOOTH_ROWS];
  logic [2:0]  last_negative;

  always_comb begin
    last_negative = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int m = 0; m < 4; m++) begin
        logic [19:0] magnitude;
        logic [19:0] selected;
        logic [40:0] row;
        magnitude = ({20{one[m][j]}} & {multiplicand[m][18], multiplicand[m]})
                    | ({20{two[m][j]}} & {multiplicand[m], 1'b0});
        selected = magnitude ^ {20{negative[m][j]}};
        row = 41'({~selected[19], selected[18:0]}) << (2 * j);
        if (j > 0) begin
          row[2 * j - 2] = negative[m][j - 1];
        end
        booth[4 * j + m] = row;
      end
    end
    for (int m = 0; m < 4; m++) begin
      last_negative = last_negative + 3'(negative[m][DIGITS - 1]);
    end
  end

  // first stage: forty rows to ten
  logic [40:0] middle [BOOTH_ROWS / 2];
  logic [40:0] partial [STAGE1_ROWS];
  logic [2:0]  partial_negative;

  for (genvar g = 0; g < BOOTH_ROWS / 4; g++) begin : first
    assign {middle[2 * g + 1], middle[2 * g]}
      = compress4(booth[4 * g], booth[4 * g + 1], booth[4 * g + 2], booth[4 * g + 3]);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < STAGE1_ROWS / 2; g++) begin
      {partial[2 * g + 1], partial[2 * g]}
        <= compress4(middle[4 * g], middle[4 * g + 1], middle[4 * g + 2], middle[4 * g + 3]);
    end
    partial_negative <= last_negative;
  end

  // second stage: ten rows and the correction to sum and carry
  logic [81:0] first0;
  logic [81:0] first1;
  logic [81:0] first2;
  logic [81:0] second;
  logic [81:0] third;
  logic [40:0] sum;
  logic [40:0] carry;

  assign first0 = compress4(partial[0], partial[1], partial[2], partial[3]);
  assign first1 = compress4(partial[4], partial[5], partial[6], partial[7]);
  assign first2 = compress(partial[8], partial[9], BIAS | (41'(partial_negative) << 18));
  assign second = compress4(first0[40:0], first0[81:41], first1[40:0], first1[81:41]);
  assign third = compress4(first2[40:0], first2[81:41], second[40:0], second[81:41]);

  always_ff @(posedge clk) begin
    sum <= third[40:0];
    carry <= third[81:41];
  end

  // the addend, a cycle behind the operands, and carry propagation
  logic [81:0] merged;

  assign merged = compress(sum, carry, addend);

  always_ff @(posedge clk) begin
    total <= signed'(merged[40:0] + merged[81:41]);
  end

endmodule
