module pucch_chest_products (
  input  logic               clk,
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
  localparam int STAGE1_LEVELS = 4;
  localparam int STAGE1_ROWS = 8;
  localparam longint SIGN_WEIGHTS = ((64'd1 << 20) - 64'd1) / 3 << 21;
  localparam logic [40:0] BIAS = 41'(-SIGN_WEIGHTS);

  function automatic int reduced(input int count, input int levels);
    int rows;
    rows = count;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic logic [81:0] compress(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    logic [40:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[39:0], 1'b0, x ^ y ^ z};
  endfunction

  // operands, with the multipliers booth-encoded
  logic signed [18:0] multiplicand [4];
  logic [DIGITS-1:0]  one [4];
  logic [DIGITS-1:0]  two [4];
  logic [DIGITS-1:0]  negative [4];
  logic               operand_clk;

  pucch_icg operand_gate (
    .clk(clk),
    .enable(rst | load),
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

  // first stage: forty rows to eight
  for (genvar l = 0; l <= STAGE1_LEVELS; l++) begin : level
    logic [40:0] row [reduced(BOOTH_ROWS, l)];
  end

  // arrays are copied element by element, because Icarus assigns no whole unpacked array
  for (genvar r = 0; r < BOOTH_ROWS; r++) begin : inputs
    assign level[0].row[r] = booth[r];
  end

  for (genvar l = 1; l <= STAGE1_LEVELS; l++) begin : reduce
    localparam int COUNT = reduced(BOOTH_ROWS, l - 1);
    for (genvar g = 0; g < COUNT / 3; g++) begin : adder
      assign {level[l].row[2 * g + 1], level[l].row[2 * g]}
        = compress(level[l - 1].row[3 * g], level[l - 1].row[3 * g + 1], level[l - 1].row[3 * g + 2]);
    end
    for (genvar r = 0; r < COUNT % 3; r++) begin : pass
      assign level[l].row[2 * (COUNT / 3) + r] = level[l - 1].row[3 * (COUNT / 3) + r];
    end
  end

  logic [40:0] partial [STAGE1_ROWS];
  logic [2:0]  partial_negative;

  always_ff @(posedge clk) begin
    for (int r = 0; r < STAGE1_ROWS; r++) begin
      partial[r] <= level[STAGE1_LEVELS].row[r];
    end
    partial_negative <= last_negative;
  end

  // second stage: eight rows, the correction and the addend to sum and carry
  // The addend comes through a shifter and joins at the last level.
  logic [81:0] first0;
  logic [81:0] first1;
  logic [81:0] first2;
  logic [81:0] second0;
  logic [81:0] second1;
  logic [81:0] third;
  logic [81:0] fourth;
  logic [81:0] fifth;
  logic [40:0] sum;
  logic [40:0] carry;

  assign first0 = compress(partial[0], partial[1], partial[2]);
  assign first1 = compress(partial[3], partial[4], partial[5]);
  assign first2 = compress(partial[6], partial[7], BIAS | (41'(partial_negative) << 18));
  assign second0 = compress(first0[40:0], first0[81:41], first1[40:0]);
  assign second1 = compress(first1[81:41], first2[40:0], first2[81:41]);
  assign third = compress(second0[40:0], second0[81:41], second1[40:0]);
  assign fourth = compress(third[40:0], third[81:41], second1[81:41]);
  assign fifth = compress(fourth[40:0], fourth[81:41], addend);

  always_ff @(posedge clk) begin
    sum <= fifth[40:0];
    carry <= fifth[81:41];
  end

  // carry propagation
  always_ff @(posedge clk) begin
    total <= signed'(sum + carry);
  end

endmodule
