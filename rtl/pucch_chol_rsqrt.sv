module pucch_chol_rsqrt (
  input  logic        clk,
  input  logic [23:0] value,
  output logic [15:0] table_value,
  output logic [1:0]  coarse,
  output logic [1:0]  fine
);

  logic [22:0] clamped;
  logic [3:0]  pair;
  logic [22:0] clamped_stage;
  logic [3:0]  pair_stage;
  logic [29:0] aligned;
  logic [15:0] table_entry;
  logic [3:0]  left;

  // values below one are taken as one
  assign clamped = (value[23] || value == 24'd0) ? 23'd1 : value[22:0];

  // pair of the leading one, counted so that the index lands in 64 to 255
  always_comb begin
    pair = 4'd0;
    for (int m = 1; m < 12; m++) begin
      if (|(clamped >> (2 * m - 1))) begin
        pair = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    clamped_stage <= clamped;
    pair_stage <= pair;
  end

  assign aligned = {clamped_stage, 7'd0} >> (2 * pair_stage);

  pucch_chol_rsqrt_table rsqrt_table (
    .index(aligned[7:0]),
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
