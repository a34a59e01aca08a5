module pucch_chol_booth (
  input  logic [16:0] value,
  output logic [8:0]  one,
  output logic [8:0]  two,
  output logic [8:0]  negative
);

  logic [18:0] extended;
  logic [2:0]  bits;

  // radix-4 digits of a two's complement value, each -2 to 2
  assign extended = {value[16], value, 1'b0};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      bits = extended[2 * k +: 3];
      one[k] = bits[1] ^ bits[0];
      two[k] = (bits == 3'b011) || (bits == 3'b100);
      negative[k] = bits[2];
    end
  end

endmodule
