`timescale 1ns / 1ps

module seqgen_tb;

  localparam int COUNT = 600;
  localparam int LATENCY_LIMIT = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic request_valid = 1'b0;
  logic request_ready;
  logic [7:0]  request_slot;
  logic [3:0]  request_first_symbol;
  logic        request_two_symbols;
  logic        request_hopping;
  logic [8:0]  request_start_crb;
  logic [8:0]  request_second_crb;
  logic [4:0]  request_prb_count;
  logic [15:0] request_dmrs_id;
  logic [15:0] request_rnti;
  logic [9:0]  request_scrambling_id;
  logic        states_valid;
  logic [61:0] dmrs_state0;
  logic [61:0] dmrs_state1;
  logic [61:0] scrambling_state0;
  logic [61:0] scrambling_state1;

  logic [335:0] vectors [COUNT];
  int accepted = 0;
  int checked = 0;
  int errors = 0;
  int accept_cycle [COUNT];
  int cycle = 0;
  int longest = 0;
  int idle_offers = 0;
  logic idle_wait = 1'b0;

  pucch_seqgen dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .*
  );

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load(input int index);
    logic [335:0] word;
    word = vectors[index];
    request_slot = word[7:0];
    request_first_symbol = word[11:8];
    request_two_symbols = word[12];
    request_hopping = word[13];
    request_start_crb = word[22:14];
    request_second_crb = word[31:23];
    request_prb_count = word[36:32];
    request_dmrs_id = word[52:37];
    request_rnti = word[68:53];
    request_scrambling_id = word[78:69];
  endtask

  // requests with random gaps, driven on the falling edge
  always @(posedge clk) begin
    if (!rst && idle_wait && request_valid && !request_ready) begin
      $display("cycle %0d: idle seqgen not ready", cycle);
      errors++;
    end
    if (!rst && request_valid && request_ready) begin
      accept_cycle[accepted] = cycle;
      accepted++;
      if (idle_wait) begin
        idle_offers++;
      end
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/dsp/seqgen";
    end
    $readmemh({folder, "/vectors.hex"}, vectors);
    repeat (10) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int index = 0; index < COUNT; index++) begin
      int gap;
      gap = (index % 3 == 0) ? 0 : $urandom_range(0, 20);
      repeat (gap) @(negedge clk);
      load(index);
      // with every earlier request answered, seqgen is idle and must take this one at once
      idle_wait = checked == index;
      request_valid = 1'b1;
      do @(negedge clk); while (accepted <= index);
      request_valid = 1'b0;
      idle_wait = 1'b0;
      request_slot = 'x;
      request_start_crb = 'x;
      request_dmrs_id = 'x;
    end
  end

  // results in order and in time
  always @(posedge clk) begin
    if (!rst && states_valid) begin
      logic [335:0] word;
      word = vectors[checked];
      if (cycle - accept_cycle[checked] > longest) longest = cycle - accept_cycle[checked];
      if (cycle - accept_cycle[checked] > LATENCY_LIMIT) begin
        $display("request %0d: states after %0d cycles", checked, cycle - accept_cycle[checked]);
        errors++;
      end
      if (dmrs_state0 !== word[141:80] || dmrs_state1 !== word[203:142]
          || scrambling_state0 !== word[265:204] || scrambling_state1 !== word[327:266]) begin
        $display("request %0d: states %h %h %h %h, expected %h %h %h %h", checked,
                 dmrs_state0, dmrs_state1, scrambling_state0, scrambling_state1,
                 word[141:80], word[203:142], word[265:204], word[327:266]);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    wait (checked == COUNT);
    repeat (20) @(posedge clk);
    if (idle_offers == 0) begin
      $display("no request was offered to an idle seqgen");
      errors++;
    end
    $display("seqgen: %0d requests taken while idle", idle_offers);
    if (errors == 0 && checked == COUNT) begin
      $display("seqgen: %0d requests checked, states at most %0d cycles after acceptance", checked, longest);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog, %0d of %0d checked", checked, COUNT);
    $finish;
  end

endmodule
