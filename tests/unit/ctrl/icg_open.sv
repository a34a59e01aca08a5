// stand-in for the kit clock gate that never stops the clock of a unit, so a run with it must match
// a run with the real gates cycle for cycle. Gates that serve as write enables of storage entries
// (entry_gate, result_gate) keep their function.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;
  bit   functional;

  initial begin
    string path;
    path = $sformatf("%m");
    functional = 1'b0;
    for (int i = 0; i + 10 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "entry_gate" || path.substr(i, i + 10) == "result_gate") begin
        functional = 1'b1;
      end
    end
  end

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = functional ? (CLK & enable_latch) : CLK;

endmodule
