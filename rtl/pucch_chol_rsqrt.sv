module pucch_chol_rsqrt (
  input  logic        clk,
  input  logic [23:0] value,
  output logic [15:0] table_value,
  output logic [1:0]  coarse,
  output logic [1:0]  fine
);

  logic [22:0] positive;
  logic [12:1] above;
  logic [7:0]  index;
  logic [3:0]  pair;
  logic [7:0]  index_stage;
  logic [3:0]  pair_stage;
  logic [15:0] table_entry;
  logic [3:0]  left;

  // values below one are taken as one
  assign positive = value[23] ? 23'd0 : value[22:0];

  // Pair of the leading one, counted so that the index lands in 64 to 255. The eight bits
  // below and at the leading pair are picked by a one-hot select, and pair 0 always gives 128.
  always_comb begin
    above[12] = 1'b0;
    for (int m = 1; m < 12; m++) begin
      above[m] = |(positive >> (2 * m - 1));
    end
    index = above[1] ? 8'd0 : 8'd128;
    pair = 4'd0;
    for (int m = 1; m < 12; m++) begin
      if (above[m] && !above[m + 1]) begin
        index |= 8'({positive, 7'd0} >> (2 * m));
        pair |= 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    index_stage <= index;
    pair_stage <= pair;
  end

  pucch_chol_rsqrt_table rsqrt_table (
    .index(index_stage),
    .value(table_entry)
  );

  // the column shift 18 + s/2 is 22 - left, taken as four times coarse plus fine
  assign left = 4'd11 - pair_stage;

  always_ff @(posedge clk) begin
    table_value <= table_entry;
    coarse <= left[3:2];
    fine <= left[1:0];
  end

endmodule
