`timescale 1ns / 1ps

module combine_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int MAX_DATA = 65536;
  localparam int MAX_HOPS = 8192;
  localparam int FULL_RATE_RECORDS = 48;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic         record_valid = 1'b0;
  logic         record_ready;
  logic [7:0]   record_tag;
  logic [7:0]   record_status;
  logic [3:0]   record_k;
  logic [4:0]   record_prb_count;
  logic         record_two_symbols;
  logic         record_hopping;
  logic [2:0]   record_slot;
  logic         record_decoded;
  logic [3:0]   record_context;
  logic [3:0]   scrambling_context;
  logic [61:0]  scrambling_state0;
  logic [61:0]  scrambling_state1;
  logic [6:0]   hop_solved_count;
  logic         hop_written = 1'b0;
  logic         hop_consumed;
  logic         slot_release;
  logic         bank_req;
  logic [9:0]   bank_addr;
  logic         bank_gnt;
  logic [127:0] bank_rdata;
  logic         est_req;
  logic [5:0]   est_addr;
  logic         est_gnt;
  logic [255:0] est_rdata;
  logic         soft_valid;
  logic         soft_ready;
  logic [383:0] soft_values;
  logic [3:0]   soft_k;
  logic [7:0]   soft_tag;
  logic [7:0]   soft_status;
  logic         soft_decoded;

  pucch_combine dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .*
  );

  always #5 clk = ~clk;

  logic [551:0] records [MAX_RECORDS];
  logic [127:0] data [MAX_DATA];
  logic [255:0] hops [MAX_HOPS];
  int record_count;
  int hop_count;
  int cycle = 0;
  int errors = 0;
  int presented = 0;
  int accepted = 0;
  int checked = 0;
  int solvable = 0;
  int solved = 0;
  int consumed = 0;
  int released = 0;
  int solve_at = 0;
  int idle_offers = 0;
  logic idle_wait = 1'b0;
  logic random_phase = 1'b0;

  // slots in ring order, each record remembers its slots for the release
  logic slot_busy [8];
  int release_slot [$];
  int release_large [$];
  int release_record [$];
  int first_read [MAX_RECORDS];
  int release_cycle [MAX_RECORDS];
  int data_count [MAX_RECORDS];

  logic [61:0] scrambling_table [16][2];
  logic [127:0] bank [4][256];
  logic [255:0] estimates [64];

  always @(posedge clk) cycle <= cycle + 1;

  assign scrambling_state0 = scrambling_table[scrambling_context][0];
  assign scrambling_state1 = scrambling_table[scrambling_context][1];
  assign hop_solved_count = 7'(solved);

  always @(negedge clk) begin
    bank_gnt = random_phase ? ($urandom_range(0, 2) != 0) : 1'b1;
    est_gnt = random_phase ? ($urandom_range(0, 3) != 0) : 1'b1;
    soft_ready = random_phase ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  always @(posedge clk) begin
    bank_rdata <= {4{$urandom}};
    est_rdata <= {8{$urandom}};
    if (bank_req && bank_gnt) begin
      bank_rdata <= bank[bank_addr[9:8]][bank_addr[7:0]];
      if (first_read[accepted - 1] < 0) first_read[accepted - 1] = cycle;
    end
    if (est_req && est_gnt) begin
      est_rdata <= estimates[est_addr];
    end
  end

  // weights are solved some time after their record is presented, and only into free entries
  always @(posedge clk) begin
    if (!rst) begin
      if (hop_consumed) begin
        consumed++;
        if (consumed > solved) begin
          $display("cycle %0d: PRB-hop %0d consumed before it was solved", cycle, consumed - 1);
          errors++;
        end
      end
      hop_written <= 1'b0;
      if (solved < solvable && solved - consumed < 64 && cycle >= solve_at) begin
        estimates[solved % 64] <= hops[solved];
        hop_written <= 1'b1;
        solved++;
        solve_at = cycle + (random_phase ? $urandom_range(0, 40) : 0);
      end
      if (slot_release) begin
        int slot;
        if (release_slot.size() == 0) begin
          $display("cycle %0d: slot released with no record holding one", cycle);
          errors++;
        end else begin
          slot = release_slot.pop_front();
          slot_busy[slot] = 1'b0;
          if (release_large.pop_front()) slot_busy[slot + 1] = 1'b0;
          release_cycle[release_record.pop_front()] = cycle;
          released++;
        end
      end
      if (idle_wait && record_valid && !record_ready) begin
        $display("cycle %0d: idle combine not ready", cycle);
        errors++;
      end
      if (record_valid && record_ready) begin
        accepted++;
        if (idle_wait) begin
          idle_offers++;
        end
      end
    end
  end

  // records in order, their data written into free slots first
  initial begin
    int next_slot;
    string folder;
    if (!$value$plusargs("records=%d", record_count) || !$value$plusargs("hops=%d", hop_count)) begin
      $display("UNIT FAIL: counts missing");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/dsp/combine";
    end
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/data.hex"}, data);
    $readmemh({folder, "/hops.hex"}, hops);
    for (int s = 0; s < 8; s++) slot_busy[s] = 1'b0;
    for (int r = 0; r < MAX_RECORDS; r++) first_read[r] = -1;
    next_slot = 0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int r = 0; r < record_count; r++) begin
      logic [551:0] word;
      int prbs;
      int symbols;
      int slot;
      logic wide;
      word = records[r];
      prbs = word[24:20] == 0 ? 32 : word[24:20];
      symbols = word[25] + 1;
      if (r == FULL_RATE_RECORDS) wait (checked == r);
      random_phase = r >= FULL_RATE_RECORDS;
      slot = 0;
      wide = 1'b0;
      if (word[27]) begin
        wide = prbs * symbols > 16;
        if (wide && next_slot % 2 == 1) next_slot = (next_slot + 1) % 8;
        slot = next_slot;
        while (slot_busy[slot] || (wide && slot_busy[slot + 1])) @(negedge clk);
        slot_busy[slot] = 1'b1;
        if (wide) slot_busy[slot + 1] = 1'b1;
        next_slot = (next_slot + (wide ? 2 : 1)) % 8;
        data_count[r] = 8 * prbs * symbols;
        for (int k = 0; k < 8 * prbs * symbols; k++) begin
          bank[slot / 2][(wide ? 0 : 128 * (slot % 2)) + k] = data[word[43:28] + k];
        end
        scrambling_table[r % 16][0] = word[105:44];
        scrambling_table[r % 16][1] = word[167:106];
        release_slot.push_back(slot);
        release_large.push_back(int'(wide));
        release_record.push_back(r);
        solvable += prbs * (word[26] ? 2 : 1);
      end
      if (random_phase && $urandom_range(0, 3) == 0) repeat ($urandom_range(1, 60)) @(negedge clk);
      record_tag = word[7:0];
      record_status = word[15:8];
      record_k = word[19:16];
      record_prb_count = word[24:20];
      record_two_symbols = word[25];
      record_hopping = word[26];
      record_decoded = word[27];
      record_slot = 3'(slot);
      record_context = 4'(r % 16);
      // with every earlier result taken, combine is idle and must take the record at once
      idle_wait = checked == r;
      record_valid = 1'b1;
      do @(negedge clk); while (accepted <= r);
      record_valid = 1'b0;
      idle_wait = 1'b0;
      presented++;
    end
  end

  // results in record order
  always @(posedge clk) begin
    if (!rst && soft_valid && soft_ready) begin
      logic [551:0] word;
      word = records[checked];
      if (soft_tag !== word[7:0] || soft_status !== word[15:8] || soft_k !== word[19:16]
          || soft_decoded !== word[27] || (word[27] && soft_values !== word[551:168])) begin
        $display("record %0d: tag %h status %h k %0d decoded %b values %h", checked, soft_tag, soft_status,
                 soft_k, soft_decoded, soft_values);
        $display("record %0d: expected tag %h status %h k %0d decoded %b values %h", checked, word[7:0],
                 word[15:8], word[19:16], word[27], word[551:168]);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    real slowest;
    wait (checked == record_count && record_count > 0);
    repeat (100) @(posedge clk);
    if (consumed != hop_count || solved != hop_count || release_slot.size() != 0) begin
      $display("consumed %0d, solved %0d, expected %0d, %0d slots held", consumed, solved, hop_count,
               release_slot.size());
      errors++;
    end
    slowest = 0.0;
    for (int r = 0; r < FULL_RATE_RECORDS; r++) begin
      if (records[r][27] && data_count[r] >= 128) begin
        real rate;
        rate = real'(release_cycle[r] - first_read[r] + 1) / real'(data_count[r]);
        if (rate > slowest) slowest = rate;
      end
    end
    if (idle_offers == 0) begin
      $display("no record was offered to an idle combine");
      errors++;
    end
    $display("combine: %0d records, %0d PRB-hops checked, at most %0.2f cycles per data RE at the full rate",
             checked, consumed, slowest);
    $display("combine: %0d records taken while idle", idle_offers);
    if (slowest > 2.5) begin
      $display("slower than planned");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("UNIT FAIL: watchdog, %0d of %0d records checked", checked, record_count);
    $finish;
  end

endmodule
