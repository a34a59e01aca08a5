module pucch_combine_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                                 clk,
  input  logic signed [A_WIDTH-1:0]            a,
  input  logic signed [B_WIDTH-1:0]            b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]    product
);

  // the partial products are registered, their sum is left to the next stage
  localparam int PRODUCT = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+8:0]         low;
  logic signed [A_WIDTH+B_WIDTH-9:0] high;

  always_ff @(posedge clk) begin
    low <= a * $signed({1'b0, b[7:0]});
    high <= a * $signed(b[B_WIDTH-1:8]);
  end

  assign product = (PRODUCT'(high) <<< 8) + PRODUCT'(low);

endmodule
