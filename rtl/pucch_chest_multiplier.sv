module pucch_chest_multiplier (
  input  logic               clk,
  input  logic signed [18:0] a,
  input  logic signed [18:0] b,
  output logic signed [37:0] product
);

  // the partial products are registered, their sum is left to the next stage
  logic signed [29:0] low;
  logic signed [27:0] high;

  always_ff @(posedge clk) begin
    low <= a * $signed({1'b0, b[9:0]});
    high <= a * $signed(b[18:10]);
  end

  assign product = (38'(high) <<< 10) + 38'(low);

endmodule
