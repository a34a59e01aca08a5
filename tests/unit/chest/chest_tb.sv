`timescale 1ns / 1ps

module chest_tb;

  localparam int MAX_PILOTS = 16384;
  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_NORMALIZATIONS = 32768;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic         pilot_valid = 1'b0;
  logic         pilot_ready;
  logic [127:0] pilot_sample;
  logic [3:0]   pilot_prb;
  logic [1:0]   pilot_index;
  logic         pilot_symbol;
  logic         pilot_first;
  logic [3:0]   pilot_context;
  logic [4:0]   pilot_prb_count;
  logic         pilot_two_symbols;
  logic         pilot_hopping;
  logic [3:0]   pilot_load_shift;
  logic [11:0]  pilot_load_floor;
  logic [4:0]   pilot_soft_shift;
  logic [3:0]   dmrs_context;
  logic         dmrs_symbol;
  logic [61:0]  dmrs_state;
  logic [6:0]   hop_next;
  logic         hop_space;
  logic         hop_take;
  logic         hop_close;
  logic         cov_req;
  logic         cov_we;
  logic [6:0]   cov_addr;
  logic [63:0]  cov_wdata;
  logic         cov_gnt;
  logic [63:0]  cov_rdata;
  logic         est_req;
  logic         est_we;
  logic [5:0]   est_addr;
  logic [181:0] est_wdata;
  logic         est_gnt;
  logic [255:0] est_rdata;

  pucch_chest dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .*
  );

  always #5 clk = ~clk;

  logic [303:0] pilots [MAX_PILOTS];
  logic [511:0] entries [MAX_ENTRIES];
  int pilot_count;
  int entry_count;
  int cycle = 0;
  int errors = 0;
  int accepted = 0;
  int taken = 0;
  int released = 0;
  int closed = 0;
  int stalls = 0;
  int full_rate_stalls = 0;
  int closes_due = 0;
  int idle_offers = 0;
  logic idle_wait = 1'b0;
  int last_accept = -100;
  int table_write = -1;
  logic [123:0] table_states;
  logic [3:0] table_context;
  logic random_phase = 1'b0;
  int release_at [$];

  logic [61:0] dmrs_table [16][2];
  logic [63:0] cov_ring [128];
  logic [255:0] est_ring [64];

  always @(posedge clk) cycle <= cycle + 1;

  // context table lookup
  assign dmrs_state = dmrs_table[dmrs_context][dmrs_symbol];

  // ring memories, grants drawn on the falling edge
  always @(negedge clk) begin
    cov_gnt = random_phase ? ($urandom_range(0, 4) != 0) : 1'b1;
    est_gnt = random_phase ? ($urandom_range(0, 4) != 0) : 1'b1;
  end

  always @(posedge clk) begin
    cov_rdata <= {$urandom, $urandom};
    est_rdata <= {8{$urandom}};
    if (cov_req && cov_gnt) begin
      if (cov_we) begin
        cov_ring[cov_addr] <= cov_wdata;
      end else begin
        cov_rdata <= cov_ring[cov_addr];
      end
    end
    if (est_req && est_gnt) begin
      if (est_we) begin
        est_ring[est_addr] <= 256'(est_wdata);
      end else begin
        est_rdata <= est_ring[est_addr];
      end
    end
  end

  // PRB-hop numbers, released some time after closing
  assign hop_next = 7'(taken);
  assign hop_space = (taken - released) < 32;

  always @(posedge clk) begin
    if (!rst) begin
      if (hop_take) begin
        if (taken - released >= 32) begin
          $display("cycle %0d: number %0d taken without space", cycle, taken);
          errors++;
        end
        taken++;
      end
      if (hop_close) begin
        check_entry(closed);
        closed++;
        release_at.push_back(cycle + (random_phase ? $urandom_range(0, 120) : 0));
      end
      if (release_at.size() > 0 && release_at[0] <= cycle) begin
        void'(release_at.pop_front());
        released++;
      end
      if (pilot_valid && !pilot_ready) begin
        stalls++;
        if (!random_phase) begin
          full_rate_stalls++;
        end
      end
      if (idle_wait && !pilot_ready) begin
        $display("cycle %0d: idle chest not ready", cycle);
        errors++;
      end
      if (pilot_valid && pilot_ready) begin
        accepted++;
        last_accept = cycle;
        if (idle_wait) begin
          idle_offers++;
        end
        if (pilot_index == 2'd3 && !(pilot_two_symbols && !pilot_hopping && !pilot_symbol)) begin
          closes_due++;
        end
        if (pilot_sample === pilots[accepted - 1][127:0] && pilots[accepted - 1][292]) begin
          table_write = cycle + 12;
          table_states = pilots[accepted - 1][291:168];
          table_context = pilot_context;
        end
      end
      if (cycle == table_write) begin
        dmrs_table[table_context][0] <= table_states[61:0];
        dmrs_table[table_context][1] <= table_states[123:62];
      end
    end
  end

  task automatic check_entry(input int number);
    logic [511:0] expected;
    logic [255:0] covariance;
    expected = entries[number];
    for (int w = 0; w < 4; w++) begin
      covariance[64 * w +: 64] = cov_ring[4 * (number % 32) + w];
    end
    if (covariance !== expected[255:0] || est_ring[number % 64] !== expected[511:256]) begin
      $display("PRB-hop %0d: covariance %h estimate %h", number, covariance, est_ring[number % 64]);
      $display("PRB-hop %0d: expected   %h estimate %h", number, expected[255:0], expected[511:256]);
      errors++;
    end
  endtask

  // Waits until every PRB-hop of the pilots sent so far is closed, so the queue is empty, then
  // keeps the chest idle for a while. From here until the next pilot is taken, pilot_ready
  // must stay high.
  task automatic wait_idle();
    wait (closed == closes_due);
    @(negedge clk);
    idle_wait = 1'b1;
    repeat ($urandom_range(0, 40)) @(negedge clk);
  endtask

  // pilots: the first half of the allocations at the full rate, the rest with gaps and stalls
  initial begin
    int allocations;
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/dsp/chest";
    end
    $readmemh({folder, "/pilots.hex"}, pilots);
    $readmemh({folder, "/entries.hex"}, entries);
    if (!$value$plusargs("pilots=%d", pilot_count) || !$value$plusargs("entries=%d", entry_count)) begin
      $display("UNIT FAIL: counts missing");
      $finish;
    end
    allocations = 0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < pilot_count; index++) begin
      logic [303:0] word;
      int spacing;
      word = pilots[index];
      if (word[292]) begin
        allocations++;
        random_phase = allocations > 80;
        if (allocations == 1 || (random_phase && $urandom_range(0, 7) == 0)) begin
          wait_idle();
        end else if (random_phase && $urandom_range(0, 9) == 0) begin
          repeat ($urandom_range(20, 200)) @(negedge clk);
        end
        dmrs_table[word[139:136]][0] = {2{$urandom}};
        dmrs_table[word[139:136]][1] = {2{$urandom}};
      end
      spacing = (word[133:132] == 2'd0 && word[131:128] == 4'd0) ? 8 : 6;
      if (random_phase) spacing += $urandom_range(0, 3) == 0 ? $urandom_range(0, 10) : 0;
      while (cycle < last_accept + spacing) @(negedge clk);
      pilot_sample = word[127:0];
      pilot_prb = word[131:128];
      pilot_index = word[133:132];
      pilot_symbol = word[134];
      pilot_first = word[135];
      pilot_context = word[139:136];
      pilot_prb_count = word[144:140];
      pilot_two_symbols = word[145];
      pilot_hopping = word[146];
      pilot_load_shift = word[150:147];
      pilot_load_floor = word[162:151];
      pilot_soft_shift = word[167:163];
      pilot_valid = 1'b1;
      do @(negedge clk); while (accepted <= index);
      pilot_valid = 1'b0;
      idle_wait = 1'b0;
      pilot_sample = 'x;
    end
  end

  // normalizer alone, near the limits of sat_15
  logic [60:0]        normalizations [MAX_NORMALIZATIONS];
  int                 normalization_count;
  logic               normalized = 1'b0;
  logic signed [40:0] normalize_value;
  logic [4:0]         normalize_exponent;
  logic [40:0]        normalize_limit;
  logic [14:0]        normalize_mantissa;

  pucch_chest_normalize normalize_check (
    .clk(clk),
    .value(normalize_value),
    .exponent(normalize_exponent),
    .limit(normalize_limit),
    .mantissa(normalize_mantissa)
  );

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/dsp/chest";
    end
    if (!$value$plusargs("normalizations=%d", normalization_count)) begin
      $display("UNIT FAIL: normalization count missing");
      $finish;
    end
    $readmemh({folder, "/normalize.hex"}, normalizations);
    for (int n = 0; n < normalization_count; n++) begin
      @(negedge clk);
      normalize_value = normalizations[n][40:0];
      normalize_exponent = normalizations[n][45:41];
      for (int b = 0; b < 41; b++) begin
        normalize_limit[b] = b >= int'(normalize_exponent) + 15;
      end
      @(negedge clk);
      if (normalize_mantissa !== normalizations[n][60:46]) begin
        if (errors < 10) begin
          $display("normalize %0d: value %0d exponent %0d gives %h, expected %h", n, normalize_value,
                   normalize_exponent, normalize_mantissa, normalizations[n][60:46]);
        end
        errors++;
      end
    end
    normalized = 1'b1;
  end

  initial begin
    wait (closed == entry_count && entry_count > 0);
    wait (normalized);
    repeat (200) @(posedge clk);
    if (full_rate_stalls > 0) begin
      $display("%0d stall cycles at the full rate", full_rate_stalls);
      errors++;
    end
    if (idle_offers == 0) begin
      $display("no pilot was offered to an idle chest");
      errors++;
    end
    if (closed != entry_count || taken != entry_count) begin
      $display("closed %0d, taken %0d, expected %0d", closed, taken, entry_count);
      errors++;
    end
    $display("chest: %0d pilots, %0d PRB-hops checked, %0d stall cycles, %0d pilots taken while idle, %0d normalizations",
             accepted, closed, stalls, idle_offers, normalization_count);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("UNIT FAIL: watchdog, %0d of %0d PRB-hops closed", closed, entry_count);
    $finish;
  end

endmodule
