module pucch_chest_normalize (
  input  logic               clk,
  input  logic signed [40:0] value,
  input  logic        [4:0]  exponent,
  output logic        [14:0] mantissa
);

  // rs(value, e) = ((2 value >> e) + 1) >> 1, which also holds for e = 0; 2 value >> e is kept
  // in 17 bits between the stages, enough for every result that sat_15 does not clamp
  logic signed [41:0] shifted;
  logic signed [16:0] clamped;
  logic signed [17:0] rounded;

  assign shifted = $signed({value, 1'b0}) >>> exponent;

  always_ff @(posedge clk) begin
    if (shifted > 42'sd65535) begin
      clamped <= 17'sd65535;
    end else if (shifted < -42'sd65536) begin
      clamped <= -17'sd65536;
    end else begin
      clamped <= shifted[16:0];
    end
  end

  assign rounded = (18'(clamped) + 18'sd1) >>> 1;

  always_comb begin
    if (rounded > 18'sd16383) begin
      mantissa = 15'h3fff;
    end else if (rounded < -18'sd16384) begin
      mantissa = 15'h4000;
    end else begin
      mantissa = rounded[14:0];
    end
  end

endmodule
