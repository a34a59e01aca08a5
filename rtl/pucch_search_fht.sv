module pucch_search_fht (
  input  logic                clk,
  input  logic [4:0]          next_mask,
  input  logic [383:0]        soft_values,
  output logic [15:0][16:0]   sum,
  output logic [15:0][16:0]   difference,
  output logic [15:0]         upper_negative,
  output logic [15:0]         lower_negative,
  output logic                swapped
);

  // basis sequences M(n, 0) .. M(n, 10) of TS 38.212 Table 5.3.3.3-1, M(n, 0) in bit 10
  function automatic logic [10:0] basis(input int row);
    case (row)
      0: basis = 11'b11000000001;
      1: basis = 11'b11100000011;
      2: basis = 11'b10010010111;
      3: basis = 11'b10110000101;
      4: basis = 11'b11110001001;
      5: basis = 11'b11001011101;
      6: basis = 11'b10101010111;
      7: basis = 11'b10011001101;
      8: basis = 11'b11011001011;
      9: basis = 11'b10111010011;
      10: basis = 11'b10100111011;
      11: basis = 11'b11100110101;
      12: basis = 11'b10010101111;
      13: basis = 11'b11010101011;
      14: basis = 11'b10001101001;
      15: basis = 11'b11001111011;
      16: basis = 11'b11101110010;
      17: basis = 11'b10011100100;
      18: basis = 11'b11011111000;
      19: basis = 11'b10000110000;
      20: basis = 11'b10100010001;
      21: basis = 11'b11010000011;
      22: basis = 11'b10001001101;
      23: basis = 11'b11101000111;
      24: basis = 11'b11111011110;
      25: basis = 11'b11000111001;
      26: basis = 11'b10110100110;
      27: basis = 11'b11110101110;
      28: basis = 11'b10101110100;
      29: basis = 11'b10111111100;
      30: basis = 11'b11111111111;
      31: basis = 11'b10000000000;
      default: basis = '0;
    endcase
  endfunction

  // Columns 1 to 5 of a row give its position in the transform, and columns 6 to 10
  // the mask bits that negate it. Both are kept by position, five bits each.
  function automatic logic [159:0] source_rows();
    logic [10:0] columns;
    int          position;
    source_rows = '0;
    for (int row = 0; row < 32; row++) begin
      columns = basis(row);
      position = int'({columns[5], columns[6], columns[7], columns[8], columns[9]});
      source_rows[5 * position +: 5] = 5'(row);
    end
  endfunction

  function automatic logic [159:0] sign_columns();
    logic [10:0] columns;
    int          position;
    sign_columns = '0;
    for (int row = 0; row < 32; row++) begin
      columns = basis(row);
      position = int'({columns[5], columns[6], columns[7], columns[8], columns[9]});
      sign_columns[5 * position +: 5] = {columns[0], columns[1], columns[2], columns[3], columns[4]};
    end
  endfunction

  // The mask signs are not applied to the inputs. After the butterflies over some index bits,
  // a value still owes the mask sign of its position with those bits cleared. The even output
  // of a butterfly subtracts its second input when the owed signs of its inputs differ, and
  // the odd output when they agree.
  function automatic logic [159:0] owed_difference(input int index_bit, input int done);
    logic [159:0] signs;
    int           low;
    int           high;
    signs = sign_columns();
    owed_difference = '0;
    for (int v = 0; v < 32; v++) begin
      low = v & ~(1 << index_bit) & ~done;
      high = (v | (1 << index_bit)) & ~done;
      owed_difference[5 * v +: 5] = signs[5 * low +: 5] ^ signs[5 * high +: 5];
    end
  endfunction

  localparam logic [159:0] SOURCE = source_rows();
  localparam logic [159:0] SIGNS = sign_columns();
  localparam logic [159:0] OWED_FIRST = owed_difference(1, 0);
  localparam logic [159:0] OWED_SECOND = owed_difference(2, 2);
  localparam logic [159:0] OWED_THIRD = owed_difference(3, 6);
  localparam logic [159:0] OWED_FOURTH = owed_difference(4, 14);

  function automatic logic signed [16:0] butterfly(input logic signed [16:0] a, input logic signed [16:0] b,
                                                   input logic subtract);
    logic [17:0] total;
    total = {a, 1'b1} + {b ^ {17{subtract}}, subtract};
    return total[17:1];
  endfunction

  function automatic logic signed [16:0] soft_value(input int position);
    return 17'($signed(soft_values[12 * SOURCE[5 * position +: 5] +: 12]));
  endfunction

  // mask of each stage and the subtract flags of the stage after it
  logic [4:0]  mask_stage [1:5];
  logic [31:0] subtract_first;
  logic [31:0] subtract_second;
  logic [31:0] subtract_third;
  logic [31:0] subtract_fourth;

  always_ff @(posedge clk) begin
    mask_stage[1] <= next_mask;
    for (int stage = 2; stage <= 5; stage++) begin
      mask_stage[stage] <= mask_stage[stage - 1];
    end
    for (int v = 0; v < 32; v++) begin
      subtract_first[v] <= v[1] ^ (^(next_mask & OWED_FIRST[5 * v +: 5]));
      subtract_second[v] <= v[2] ^ (^(mask_stage[1] & OWED_SECOND[5 * v +: 5]));
      subtract_third[v] <= v[3] ^ (^(mask_stage[2] & OWED_THIRD[5 * v +: 5]));
      subtract_fourth[v] <= v[4] ^ (^(mask_stage[3] & OWED_FOURTH[5 * v +: 5]));
    end
  end

  // one butterfly a stage, over index bits 1 to 4
  logic signed [12:0] first [32];
  logic signed [13:0] second [32];
  logic signed [14:0] third [32];
  logic signed [15:0] fourth [32];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 32; v++) begin
      first[v] <= 13'(butterfly(soft_value(v & ~2), soft_value(v | 2), subtract_first[v]));
      second[v] <= 14'(butterfly(17'(first[v & ~4]), 17'(first[v | 4]), subtract_second[v]));
      third[v] <= 15'(butterfly(17'(second[v & ~8]), 17'(second[v | 8]), subtract_third[v]));
      fourth[v] <= 16'(butterfly(17'(third[v & ~16]), 17'(third[v | 16]), subtract_fourth[v]));
    end
  end

  // Index bit 0 is left to the last butterfly, whose sum and difference come out in the order
  // of the owed signs of positions 0 and 1. Position 0 holds the row without mask bits, so the
  // transform owes no sign of its own.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      sum[w] <= 17'(fourth[2 * w]) + 17'(fourth[2 * w + 1]);
      difference[w] <= 17'(fourth[2 * w]) - 17'(fourth[2 * w + 1]);
      upper_negative[w] <= fourth[2 * w][15];
      lower_negative[w] <= fourth[2 * w + 1][15];
    end
    swapped <= ^(mask_stage[5] & (SIGNS[4:0] ^ SIGNS[9:5]));
  end

endmodule
