module pucch_chest_normalize (
  input  logic signed [40:0] value,
  input  logic        [4:0]  exponent,
  output logic        [14:0] mantissa
);

  // rs(value, e) = ((2 value >> e) + 1) >> 1, which also holds for e = 0
  logic signed [41:0] shifted;
  logic signed [41:0] rounded;

  assign shifted = $signed({value, 1'b0}) >>> exponent;
  assign rounded = (shifted + 42'sd1) >>> 1;

  always_comb begin
    if (rounded > 42'sd16383) begin
      mantissa = 15'h3fff;
    end else if (rounded < -42'sd16384) begin
      mantissa = 15'h4000;
    end else begin
      mantissa = rounded[14:0];
    end
  end

endmodule
