// stand-in for the kit clock gate that never stops the unit clocks of the control path (ingress,
// regs, sched, egress), so a run with it must match a run with the real gates cycle for cycle.
// Every other gate keeps its function, since some serve as write enables.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic  enable_latch;
  bit    open_gate;
  string path;
  string unit_gates [4];

  initial begin
    path = $sformatf("%m");
    unit_gates = '{"ingress.gate.gate", "regs.gate.gate", "sched.gate.gate", "egress.gate.gate"};
    open_gate = 1'b0;
    foreach (unit_gates[i]) begin
      if (path.len() >= unit_gates[i].len()
          && path.substr(path.len() - unit_gates[i].len(), path.len() - 1) == unit_gates[i]) begin
        open_gate = 1'b1;
      end
    end
  end

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = open_gate ? CLK : (CLK & enable_latch);

endmodule
