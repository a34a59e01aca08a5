`timescale 1ps / 1ps

module pucch_search_tb #(
  parameter int MASKS_PER_CYCLE = 1
);

  localparam int CYCLES = 32 / MASKS_PER_CYCLE;
  localparam int CAPACITY = 4096;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         soft_valid = 1'b0;
  logic         soft_ready;
  logic [383:0] soft_values = '0;
  logic [3:0]   soft_k = '0;
  logic [7:0]   soft_tag = '0;
  logic [7:0]   soft_status = '0;
  logic         soft_decoded = 1'b0;
  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic [175:0] llr_values;
  logic [3:0]   llr_k;
  logic [7:0]   llr_tag;
  logic [7:0]   llr_status;
  logic         llr_decoded;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  pucch_search #(
    .MASKS_PER_CYCLE(MASKS_PER_CYCLE)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_values(soft_values),
    .soft_k(soft_k),
    .soft_tag(soft_tag),
    .soft_status(soft_status),
    .soft_decoded(soft_decoded),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_values(llr_values),
    .llr_k(llr_k),
    .llr_tag(llr_tag),
    .llr_status(llr_status),
    .llr_decoded(llr_decoded)
  );

  logic [404:0] records [CAPACITY];
  logic [175:0] expected [CAPACITY];
  int           count;
  string        mode;
  string        folder;
  int           seed;
  int           cycle = 0;
  int           errors = 0;
  int           send_index = 0;
  int           received = 0;
  int           reset_at;
  int           reset_left = 0;
  int           last_output = -1;
  int           gated_edges = 0;
  int           blocked = 0;
  int           stalls = 0;
  int           in_flight [$];

  // sends every record in throughput mode except those that are not decoded
  function automatic int next_record(input int index);
    int next;
    next = index;
    while (next < count && mode == "throughput" && !records[next][404]) begin
      next++;
    end
    return next;
  endfunction

  task automatic present(input int index);
    soft_valid <= 1'b1;
    soft_values <= records[index][383:0];
    soft_k <= records[index][387:384];
    soft_tag <= records[index][395:388];
    soft_status <= records[index][403:396];
    soft_decoded <= records[index][404];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "FAIL no +vectors folder");
    end
    if (!$value$plusargs("count=%d", count) || count <= 0 || count > CAPACITY) begin
      $fatal(1, "FAIL bad +count");
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "throughput";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/expected.hex"}, expected);
    reset_at = count / 3;
    send_index = next_record(0);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    llr_ready <= 1'b1;
    if (send_index < count) begin
      present(send_index);
    end
  end

  wire gated_clock_probe = dut.gated_clk;

  always @(posedge gated_clock_probe) begin
    gated_edges++;
  end

  // cycles in which a result waits for the result register
  always @(posedge clk) begin
    if (dut.write && !dut.clock_enable) begin
      stalls++;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // results against the model
    if (!rst && llr_valid && llr_ready) begin
      if (in_flight.size() == 0) begin
        $error("FAIL result without a record");
        errors++;
      end else begin
        int index;
        index = in_flight.pop_front();
        if (llr_values !== expected[index] || llr_k !== records[index][387:384]
            || llr_tag !== records[index][395:388] || llr_status !== records[index][403:396]
            || llr_decoded !== records[index][404]) begin
          $error("FAIL record %0d: llr %h expected %h, k %0d tag %h status %h decoded %b", index,
                 llr_values, expected[index], llr_k, llr_tag, llr_status, llr_decoded);
          errors++;
        end
      end
      if (mode == "throughput" && last_output >= 0 && cycle - last_output != CYCLES) begin
        $error("FAIL results %0d cycles apart, expected %0d", cycle - last_output, CYCLES);
        errors++;
      end
      last_output = cycle;
      received++;
    end
    // egress stalls in bursts long enough to back the search up
    if (mode == "stall") begin
      if (blocked > 0) begin
        blocked--;
      end else if ($urandom_range(29) == 0) begin
        blocked = $urandom_range(120, 1);
      end
      llr_ready <= blocked == 0 && $urandom_range(3) != 0;
    end
    if (!rst && ($isunknown(soft_ready) || $isunknown(llr_valid))) begin
      $error("FAIL unknown handshake output");
      errors++;
    end

    // stimulus, with gaps in stall mode and one reset in mid-traffic in reset mode
    if (reset_left > 0) begin
      if (soft_ready) begin
        $error("FAIL soft_ready high in reset");
        errors++;
      end
      if (reset_left < 7 && llr_valid) begin
        $error("FAIL llr_valid high in reset");
        errors++;
      end
      reset_left--;
      if (reset_left == 0) begin
        rst <= 1'b0;
        if (send_index < count) begin
          present(send_index);
        end
      end
    end else if (!rst) begin
      if (soft_valid && soft_ready) begin
        in_flight.push_back(send_index);
        send_index = next_record(send_index + 1);
      end
      if (mode == "reset" && send_index >= reset_at && reset_at > 0) begin
        reset_at = 0;
        rst <= 1'b1;
        reset_left = 8;
        soft_valid <= 1'b0;
        in_flight.delete();
      end else if (soft_valid && !soft_ready) begin
        soft_valid <= 1'b1;
      end else if (send_index < count && (mode != "stall" || $urandom_range(3) != 0)) begin
        present(send_index);
      end else begin
        soft_valid <= 1'b0;
      end
    end
  end

  // end of run, with the clock gate closed once the unit is idle
  always @(posedge clk) begin
    if (!rst && send_index >= count && in_flight.size() == 0 && !soft_valid) begin
      int edges;
      repeat (4) @(posedge clk);
      edges = gated_edges;
      repeat (8) @(posedge clk);
      if (gated_edges != edges) begin
        $error("FAIL gated clock runs while idle");
        errors++;
      end
      if (errors == 0 && received > 0) begin
        $display("%0d results checked, mode %s, %0d masks a cycle, %0d stalled cycles", received, mode,
                 MASKS_PER_CYCLE, stalls);
        $display("PASS");
      end else begin
        $display("FAIL %0d errors", errors);
      end
      $finish;
    end
    if (cycle > 100 * count + 1000) begin
      $fatal(1, "FAIL watchdog");
    end
  end

endmodule
