module scan_shift_tb;

  `include "chains.svh"

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pucch_rx dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .m_axis_tready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 10 ns shift clock
  always #5 clk = ~clk;

  bit          history [8][$];
  logic [31:0] state [8];
  int          compared [8];
  int          mismatches [8];
  int          first_mismatch [8];

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // scan_in changes and scan_out is sampled on the falling edge, away from the shifting edge
  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) + SEED;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        state[chain] = step(state[chain]);
        history[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("SHIFT chain %0d compared %0d mismatches %0d first %0d", chain, compared[chain],
               mismatches[chain], first_mismatch[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
