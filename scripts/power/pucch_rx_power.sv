module pucch_rx_power (
  output logic [1:0] window
);

  pucch_rx_tb bench ();

  // both edges, so a window opens at most half a period after its mark
  always @(bench.clk) begin
    if (bench.idle_begin_ns >= 0.0 && bench.idle_end_ns < 0.0) begin
      window <= 2'd1;
    end else if (bench.header_ns.exists(bench.measure_first) && !bench.header_ns.exists(bench.measure_last)) begin
      window <= 2'd2;
    end else begin
      window <= 2'd0;
    end
  end

endmodule
