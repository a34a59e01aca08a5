`timescale 1ns/1ps

module pucch_chol_tb;

  localparam int MAXIMUM = 4096;
  localparam int PERIOD = 24;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [6:0]   hop_closed = 7'd0;
  logic         hop_read;
  logic         hop_solved;
  logic         cov_req;
  logic [6:0]   cov_addr;
  logic         cov_gnt;
  logic [63:0]  cov_rdata;
  logic         est_req;
  logic         est_we;
  logic [5:0]   est_addr;
  logic [255:0] est_wdata;
  assign est_wdata[255:128] = '0;
  logic         est_gnt;
  logic [255:0] est_rdata;

  pucch_chol dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hop_closed(hop_closed),
    .hop_read(hop_read),
    .hop_solved(hop_solved),
    .cov_req(cov_req),
    .cov_addr(cov_addr),
    .cov_gnt(cov_gnt),
    .cov_rdata(cov_rdata),
    .est_req(est_req),
    .est_we(est_we),
    .est_addr(est_addr),
    .est_wdata(est_wdata[127:0]),
    .est_gnt(est_gnt),
    .est_rdata(est_rdata)
  );

  always #0.5 clk = ~clk;

  // vectors
  logic [63:0]  covariance_vectors [4 * MAXIMUM];
  logic [255:0] estimate_vectors [MAXIMUM];
  logic [255:0] expected_vectors [MAXIMUM];
  int           count;
  string        folder;
  string        mode;
  int           seed;

  // rings and the competing requester
  logic [63:0]  cov_ring [128];
  logic [255:0] est_ring [64];
  logic         other_cov;
  logic         other_est;
  int           cov_budget;
  int           est_budget;
  int           cov_share;
  int           est_share;
  longint       cycle = 0;

  // progress of the problems, counted from the last reset
  int           base;
  int           closed;
  int           read_done;
  int           reading_words;
  int           solved;
  int           written;
  int           errors = 0;
  longint       close_time [MAXIMUM];
  longint       solve_time [MAXIMUM];
  longint       write_time [MAXIMUM];
  longint       latency_low;
  longint       latency_high;
  longint       latency_sum;
  int           latency_count;

  assign cov_gnt = cov_req && !other_cov;
  assign est_gnt = est_req && !other_est;

  // competing accesses, at most the budget in every aligned 24-cycle window
  always @(negedge clk) begin
    if (cycle % PERIOD == 0) begin
      cov_budget = 8;
      est_budget = 2;
    end
    other_cov = 1'b0;
    other_est = 1'b0;
    if (cov_share >= 100 || (cov_budget > 0 && $urandom_range(99) < cov_share)) begin
      other_cov = 1'b1;
      cov_budget = cov_budget - 1;
    end
    if (est_budget > 0 && $urandom_range(99) < est_share) begin
      other_est = 1'b1;
      est_budget = est_budget - 1;
    end
  end

  // rings: one port, data one cycle after a granted read, other data in every other cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cov_req && cov_gnt) begin
      cov_rdata <= cov_ring[cov_addr];
    end else begin
      cov_rdata <= {$urandom, $urandom};
    end
    if (est_req && est_gnt && !est_we) begin
      est_rdata <= est_ring[est_addr];
    end else begin
      est_rdata <= {8{$urandom}};
    end
  end

  // control outputs are known in every cycle after reset, checked after the stimulus has settled
  always @(negedge clk) begin
    #0.2;
    if (!rst && (^{cov_req, est_req, hop_read, hop_solved}) === 1'bx) begin
      $display("BENCH FAIL cycle %0d: unknown control output", cycle);
      errors++;
    end
    if (!rst && ((cov_req && (^cov_addr) === 1'bx) || (est_req && (^{est_we, est_addr}) === 1'bx))) begin
      $display("BENCH FAIL cycle %0d: unknown address", cycle);
      errors++;
    end
  end

  // reads must belong to the oldest closed PRB-hop that is not read yet
  always @(posedge clk) begin
    if (!rst && cov_req && cov_gnt) begin
      if (read_done >= closed || int'(cov_addr[6:2]) != (read_done % 32)) begin
        $display("BENCH FAIL cycle %0d: covariance read of word %0d while PRB-hop %0d is next and %0d are closed", cycle, cov_addr, read_done, closed);
        errors++;
      end
      reading_words++;
    end
    if (!rst && est_req && est_gnt && !est_we) begin
      if (read_done >= closed || int'(est_addr) != (read_done % 64)) begin
        $display("BENCH FAIL cycle %0d: estimate read of entry %0d while PRB-hop %0d is next", cycle, est_addr, read_done);
        errors++;
      end
    end
    if (!rst && hop_read) begin
      if (reading_words < 4) begin
        $display("BENCH FAIL cycle %0d: hop_read after %0d covariance words", cycle, reading_words);
        errors++;
      end
      reading_words = 0;
      read_done++;
    end
  end

  // every weight entry is checked when it is written
  always @(posedge clk) begin
    if (!rst && est_req && est_gnt && est_we) begin
      write_time[written] = cycle;
      if (written >= closed) begin
        $display("BENCH FAIL cycle %0d: write with no PRB-hop to solve", cycle);
        errors++;
      end else if (int'(est_addr) != (written % 64) || est_wdata !== expected_vectors[base + written]) begin
        $display("BENCH FAIL cycle %0d: PRB-hop %0d (vector %0d) entry %0d", cycle, written, base + written, est_addr);
        $display("  got      %h", est_wdata);
        $display("  expected %h", expected_vectors[base + written]);
        errors++;
      end
      est_ring[est_addr] <= est_wdata;
      written++;
    end
    // hop_solved follows its write by one or two cycles
    if (!rst && hop_solved) begin
      if (solved >= written || cycle - write_time[solved] > 2) begin
        $display("BENCH FAIL cycle %0d: hop_solved without a write", cycle);
        errors++;
      end
      solve_time[solved] = cycle;
      if (solved < closed) begin
        latency_sum += cycle - close_time[solved];
        latency_count++;
        if (cycle - close_time[solved] < latency_low) latency_low = cycle - close_time[solved];
        if (cycle - close_time[solved] > latency_high) latency_high = cycle - close_time[solved];
      end
      solved++;
    end
  end

  // channel estimation: writes both entries of a PRB-hop and closes it
  task automatic close_hop();
    int n;
    n = closed;
    while (n - read_done >= 32 || n - solved >= 64) begin
      @(negedge clk);
    end
    for (int k = 0; k < 4; k++) begin
      cov_ring[4 * (n % 32) + k] = covariance_vectors[4 * (base + n) + k];
    end
    est_ring[n % 64] = estimate_vectors[base + n];
    close_time[n] = cycle;
    closed++;
    hop_closed = 7'(closed);
  endtask

  // stimulus changes at the falling edge
  task automatic wait_cycles(int number);
    repeat (number) @(negedge clk);
  endtask

  task automatic restart(int first);
    @(negedge clk);
    rst = 1'b1;
    base = first;
    wait_cycles(8);
    closed = 0;
    read_done = 0;
    reading_words = 0;
    solved = 0;
    written = 0;
    hop_closed = 7'd0;
    rst = 1'b0;
    @(negedge clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (solved < closed && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (solved < closed) begin
      $display("BENCH FAIL: %0d of %0d PRB-hops solved", solved, closed);
      errors++;
    end
  endtask

  // hops closed one every 24 cycles, in runs with a pause between them
  task automatic steady(int number, int interval);
    for (int n = 0; n < number; n++) begin
      @(negedge clk);
      close_hop();
      wait_cycles(interval - 1);
    end
  endtask

  initial begin
    int total;
    int gap;
    int first_index;
    int last_index;
    real rate;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/chol/vectors";
    if (!$value$plusargs("mode=%s", mode)) mode = "steady";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 1400;
    void'($urandom(seed));
    $readmemh({folder, "/covariance.hex"}, covariance_vectors);
    $readmemh({folder, "/estimate.hex"}, estimate_vectors);
    $readmemh({folder, "/expected.hex"}, expected_vectors);
    cov_share = 30;
    est_share = 10;
    latency_low = 1000000;
    latency_high = 0;
    latency_sum = 0;
    latency_count = 0;
    restart(0);

    if (mode == "steady") begin
      // back to back at one PRB-hop every 24 cycles
      steady(count, PERIOD);
      drain(2000);
      first_index = 8;
      last_index = count - 1;
      rate = real'(solve_time[last_index] - solve_time[first_index]) / real'(last_index - first_index);
      $display("FIGURE chol_cycles_per_hop %0.3f", rate);
      $display("FIGURE chol_latency_min %0d", latency_low);
      $display("FIGURE chol_latency_max %0d", latency_high);
      $display("FIGURE chol_latency_mean %0.1f", real'(latency_sum) / real'(latency_count));
      if (rate > 24.0) begin
        $display("BENCH FAIL: %0.3f cycles per PRB-hop", rate);
        errors++;
      end
    end else if (mode == "burst") begin
      // everything closed at once, as fast as the rings allow
      for (int n = 0; n < count; n++) begin
        close_hop();
      end
      drain(40 * count);
      first_index = 8;
      last_index = count - 1;
      rate = real'(solve_time[last_index] - solve_time[first_index]) / real'(last_index - first_index);
      $display("FIGURE chol_cycles_per_hop_burst %0.3f", rate);
      if (rate > 24.0) begin
        $display("BENCH FAIL: %0.3f cycles per PRB-hop", rate);
        errors++;
      end
    end else if (mode == "sparse") begin
      // random gaps, so that the engine drains, gates its clock and restarts
      for (int n = 0; n < count; n++) begin
        gap = $urandom_range(3) == 0 ? $urandom_range(150) : $urandom_range(30);
        wait_cycles(gap);
        close_hop();
        if ($urandom_range(9) == 0) begin
          close_hop();
          n++;
        end
      end
      drain(4000);
    end else if (mode == "contention") begin
      // covariance reads mostly refused, which is slower but must still be exact
      cov_share = 100;
      fork
        begin
          for (int n = 0; n < count; n++) begin
            close_hop();
            wait_cycles(PERIOD);
          end
        end
        begin
          while (closed < count) begin
            cov_share = $urandom_range(3) == 0 ? 100 : 60;
            wait_cycles($urandom_range(200));
          end
          cov_share = 30;
        end
      join
      drain(40 * count);
    end else if (mode == "reset") begin
      // resets at random points of back-to-back traffic, each starting a fresh numbering
      total = 0;
      while (total + 40 < count) begin
        gap = 10 + $urandom_range(60);
        if (gap > count - 20 - total) gap = count - 20 - total;
        for (int n = 0; n < gap; n++) begin
          close_hop();
          wait_cycles(PERIOD - 1 + $urandom_range(2));
        end
        wait_cycles($urandom_range(90));
        total += gap;
        restart(total);
      end
      for (int n = 0; n < 20; n++) begin
        close_hop();
        wait_cycles(PERIOD);
      end
      drain(2000);
    end else begin
      $display("BENCH FAIL: unknown mode %s", mode);
      errors++;
    end

    // idle: no requests, clock gate closed
    wait_cycles(40);
    repeat (100) begin
      @(negedge clk);
      if (cov_req || est_req || hop_read || hop_solved || dut.enable) begin
        $display("BENCH FAIL: not idle at cycle %0d", cycle);
        errors++;
        break;
      end
    end

    $display("chol %s: %0d PRB-hops closed, %0d written, %0d errors", mode, base + closed, base + written, errors);
    if (errors == 0 && written == closed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
