module pucch_chest_normalize (
  input  logic               clk,
  input  logic signed [40:0] value,
  input  logic        [4:0]  exponent,
  input  logic        [40:0] limit,
  output logic        [14:0] mantissa
);

  // rs(value, e) = ((2 value >> e) + 1) >> 1, which also holds for e = 0. The shifted value
  // saturates when a bit of value at or above position e + 15 differs from the sign. limit
  // marks those positions, so the test runs beside the shifter and not after it.
  logic signed [41:0] shifted;
  logic               saturated;
  logic        [16:0] low;
  logic               above;
  logic               below;
  logic        [15:0] increment;
  logic               high_limit;
  logic               low_limit;

  assign shifted = $signed({value, 1'b0}) >>> exponent;
  assign saturated = |((value ^ {41{value[40]}}) & limit);

  always_ff @(posedge clk) begin
    low <= shifted[16:0];
    above <= saturated & !value[40];
    below <= saturated & value[40];
  end

  // sat_15 of the rounded value, with both limits decided from the shifted bits
  assign increment = low[15:0] + 16'd1;
  assign high_limit = above | (!below & !low[16] & (low[15] | &low[14:0]));
  assign low_limit = below | (!above & low[16] & !low[15] & !(&low[14:0]));

  always_comb begin
    if (high_limit) begin
      mantissa = 15'h3fff;
    end else if (low_limit) begin
      mantissa = 15'h4000;
    end else begin
      mantissa = increment[15:1];
    end
  end

endmodule
