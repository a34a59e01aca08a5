module pucch_search_fht (
  input  logic                clk,
  input  logic [4:0]          next_mask,
  input  logic [383:0]        soft_values,
  output logic [31:0][15:0]   partial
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

  localparam logic [159:0] SOURCE = source_rows();
  localparam logic [159:0] SIGNS = sign_columns();

  logic [31:0] negate;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 32; v++) begin
      negate[v] <= ^(next_mask & SIGNS[5 * v +: 5]);
    end
  end

  // The mask signs are applied as ones' complement, and the missing ones enter the
  // first butterflies as carries.
  logic signed [11:0] masked [32];
  logic signed [11:0] complemented [32];
  logic signed [12:0] carry [32];
  logic signed [12:0] carry_complemented [32];
  logic signed [12:0] first [32];
  logic signed [13:0] second [32];
  logic signed [13:0] second_held [32];

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      masked[v] = $signed(soft_values[12 * SOURCE[5 * v +: 5] +: 12] ^ {12{negate[v]}});
      complemented[v] = ~masked[v];
      carry[v] = $signed({12'd0, negate[v]});
      carry_complemented[v] = $signed({12'd0, !negate[v]});
    end
  end

  // butterflies over index bits 1 and 2
  always_comb begin
    for (int v = 0; v < 32; v++) begin
      if ((v & 2) == 0) begin
        first[v] = masked[v] + masked[v ^ 2] + carry[v] + carry[v ^ 2];
      end else begin
        first[v] = masked[v ^ 2] + complemented[v] + carry[v ^ 2] + carry_complemented[v];
      end
    end
    for (int v = 0; v < 32; v++) begin
      if ((v & 4) == 0) begin
        second[v] = first[v] + first[v ^ 4];
      end else begin
        second[v] = first[v ^ 4] - first[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 32; v++) begin
      second_held[v] <= second[v];
    end
  end

  // butterflies over index bits 3 and 4
  logic signed [14:0] third [32];
  logic signed [15:0] fourth [32];

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      if ((v & 8) == 0) begin
        third[v] = second_held[v] + second_held[v ^ 8];
      end else begin
        third[v] = second_held[v ^ 8] - second_held[v];
      end
    end
    for (int v = 0; v < 32; v++) begin
      if ((v & 16) == 0) begin
        fourth[v] = third[v] + third[v ^ 16];
      end else begin
        fourth[v] = third[v ^ 16] - third[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 32; v++) begin
      partial[v] <= fourth[v];
    end
  end

endmodule
