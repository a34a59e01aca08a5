module pucch_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         activity_in,

  input  logic         slot_large,
  output logic         slot_free_small,
  output logic         slot_free_large,
  output logic [2:0]   slot_index,
  input  logic         slot_take,

  input  logic         entry_push,
  output logic         entry_space,
  input  logic [7:0]   entry_tag,
  input  logic [7:0]   entry_status,
  input  logic [3:0]   entry_k,
  input  logic [4:0]   entry_prb_count,
  input  logic         entry_two_symbols,
  input  logic         entry_hopping,
  input  logic [2:0]   entry_slot,
  input  logic         entry_decoded,
  input  logic [3:0]   entry_context,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [7:0]   record_tag,
  output logic [7:0]   record_status,
  output logic [3:0]   record_k,
  output logic [4:0]   record_prb_count,
  output logic         record_two_symbols,
  output logic         record_hopping,
  output logic [2:0]   record_slot,
  output logic         record_decoded,
  output logic [3:0]   record_context,
  input  logic         slot_release,

  output logic [6:0]   hop_next,
  output logic         hop_space,
  input  logic         hop_take,
  input  logic         hop_close,
  output logic [6:0]   hop_closed,
  input  logic         hop_read,
  input  logic         hop_solved,
  output logic [6:0]   hop_solved_count,
  input  logic         hop_consumed,

  input  logic         chest_cov_req,
  input  logic         chest_cov_we,
  input  logic [6:0]   chest_cov_addr,
  input  logic [63:0]  chest_cov_wdata,
  output logic         chest_cov_gnt,
  input  logic         chol_cov_req,
  input  logic [6:0]   chol_cov_addr,
  output logic         chol_cov_gnt,
  output logic [63:0]  cov_rdata,

  input  logic         chest_est_req,
  input  logic         chest_est_we,
  input  logic [5:0]   chest_est_addr,
  input  logic [181:0] chest_est_wdata,
  output logic         chest_est_gnt,
  input  logic         chol_est_req,
  input  logic         chol_est_we,
  input  logic [5:0]   chol_est_addr,
  input  logic [127:0] chol_est_wdata,
  output logic         chol_est_gnt,
  input  logic         combine_est_req,
  input  logic [5:0]   combine_est_addr,
  output logic         combine_est_gnt,
  output logic [255:0] est_rdata
);

  localparam int RECORD_BITS = 35;

  logic        enable_q;
  logic        gated_clk;
  logic        release_q;

  logic [7:0]  slot_busy;
  logic [7:0]  slot_set;
  logic [7:0]  slot_clear;
  logic [2:0]  slot_pointer;
  logic [2:0]  slot_pair;
  logic [2:0]  even_slot;
  logic [3:0]  taken_slot [0:7];
  logic [2:0]  taken_write;
  logic [2:0]  taken_read;
  logic [3:0]  released;

  logic [RECORD_BITS-1:0] record_store [0:7];
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] record_entry;
  logic [2:0]  record_write;
  logic [2:0]  record_read;
  logic [3:0]  record_count;

  logic [6:0]  hops_taken;
  logic [6:0]  hops_closed;
  logic [6:0]  hops_read;
  logic [6:0]  hops_solved;
  logic [6:0]  hops_consumed;
  logic [6:0]  cov_in_use;
  logic [6:0]  est_in_use;

  logic        cov_req;
  logic        cov_we;
  logic [6:0]  cov_addr;
  logic        est_req;
  logic        est_we;
  logic [5:0]  est_addr;
  logic [255:0] est_wdata;

  // clock gate
  always_ff @(posedge clk) begin
    enable_q <= rst | activity_in | entry_push | (record_count != 4'd0) | slot_release;
    release_q <= slot_release & ~rst;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // re slots in ring order, a large allocation starts on an even slot
  // The even slot and both free flags are registered and trail slot_busy and slot_pointer by a cycle. Ingress
  // takes a slot at most once per data packet, and the next packet pairs many cycles later.
  assign even_slot = {slot_pointer[2:1] + {1'b0, slot_pointer[0]}, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pair <= 3'd0;
      slot_free_small <= 1'b0;
      slot_free_large <= 1'b0;
    end else begin
      slot_pair <= even_slot;
      slot_free_small <= ~slot_busy[slot_pointer];
      slot_free_large <= ~slot_busy[even_slot] & ~slot_busy[even_slot | 3'd1];
    end
  end

  // slot_take comes a cycle after ingress decided, and the queue head, so slot_large, is unchanged until then
  assign slot_index = slot_large ? slot_pair : slot_pointer;
  assign released = taken_slot[taken_read];

  always_comb begin
    slot_set = 8'd0;
    slot_clear = 8'd0;
    if (slot_take) begin
      slot_set[slot_index] = 1'b1;
      if (slot_large) begin
        slot_set[slot_index | 3'd1] = 1'b1;
      end
    end
    if (release_q) begin
      slot_clear[released[2:0]] = 1'b1;
      if (released[3]) begin
        slot_clear[released[2:0] | 3'd1] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_busy <= 8'd0;
      slot_pointer <= 3'd0;
      taken_write <= 3'd0;
      taken_read <= 3'd0;
    end else begin
      slot_busy <= (slot_busy & ~slot_clear) | slot_set;
      if (slot_take) begin
        slot_pointer <= slot_index + (slot_large ? 3'd2 : 3'd1);
        taken_write <= taken_write + 3'd1;
      end
      if (release_q) begin
        taken_read <= taken_read + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_take) begin
      taken_slot[taken_write] <= {slot_large, slot_index};
    end
  end

  // allocation records in data-packet order
  assign entry_space = ~record_count[3];
  assign record_valid = (record_count != 4'd0);
  assign record_head = record_store[record_read];
  assign record_tag = record_head[7:0];
  assign record_status = record_head[15:8];
  assign record_k = record_head[19:16];
  assign record_prb_count = record_head[24:20];
  assign record_two_symbols = record_head[25];
  assign record_hopping = record_head[26];
  assign record_slot = record_head[29:27];
  assign record_decoded = record_head[30];
  assign record_context = record_head[34:31];

  assign record_entry = {entry_context, entry_decoded, entry_slot, entry_hopping, entry_two_symbols,
                         entry_prb_count, entry_k, entry_status, entry_tag};

  for (genvar i = 0; i < 8; i++) begin : records
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry_record;

    pucch_icg entry_gate (
      .clk(clk),
      .enable(rst | (entry_push & (record_write == 3'(i)))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= record_entry;
    end

    assign record_store[i] = entry_record;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      record_count <= 4'd0;
    end else begin
      if (entry_push) begin
        record_write <= record_write + 3'd1;
      end
      if (record_valid && record_ready) begin
        record_read <= record_read + 3'd1;
      end
      record_count <= record_count + {3'd0, entry_push} - {3'd0, record_valid & record_ready};
    end
  end

  // prb-hop counters, on the free clock because the pulses come from other units
  always_ff @(posedge clk) begin
    if (rst) begin
      hops_taken <= 7'd0;
      hops_closed <= 7'd0;
      hops_read <= 7'd0;
      hops_solved <= 7'd0;
      hops_consumed <= 7'd0;
    end else begin
      if (hop_take) begin
        hops_taken <= hops_taken + 7'd1;
      end
      if (hop_close) begin
        hops_closed <= hops_closed + 7'd1;
      end
      if (hop_read) begin
        hops_read <= hops_read + 7'd1;
      end
      if (hop_solved) begin
        hops_solved <= hops_solved + 7'd1;
      end
      if (hop_consumed) begin
        hops_consumed <= hops_consumed + 7'd1;
      end
    end
  end

  assign cov_in_use = hops_taken - hops_read;
  assign est_in_use = hops_taken - hops_consumed;
  assign hop_next = hops_taken;
  assign hop_space = (cov_in_use < 7'd32) && (est_in_use < 7'd64);
  assign hop_closed = hops_closed;
  assign hop_solved_count = hops_solved;

  // covariance ring: chest before chol
  assign chest_cov_gnt = chest_cov_req;
  assign chol_cov_gnt = chol_cov_req & ~chest_cov_req;
  assign cov_req = chest_cov_req | chol_cov_req;
  assign cov_we = chest_cov_req & chest_cov_we;
  assign cov_addr = chest_cov_req ? chest_cov_addr : chol_cov_addr;

  pucch_sram_cov covariance (
    .clk(clk),
    .req(cov_req),
    .we(cov_we),
    .addr(cov_addr),
    .wdata(chest_cov_wdata),
    .rdata(cov_rdata)
  );

  // estimate ring: chest, then chol, then combine
  assign chest_est_gnt = chest_est_req;
  assign chol_est_gnt = chol_est_req & ~chest_est_req;
  assign combine_est_gnt = combine_est_req & ~chest_est_req & ~chol_est_req;
  assign est_req = chest_est_req | chol_est_req | combine_est_req;

  // bits 255:182 are never written with data, and chol writes zeros above bit 127
  always_comb begin
    est_wdata = '0;
    if (chest_est_req) begin
      est_we = chest_est_we;
      est_addr = chest_est_addr;
      est_wdata[181:0] = chest_est_wdata;
    end else if (chol_est_req) begin
      est_we = chol_est_we;
      est_addr = chol_est_addr;
      est_wdata[127:0] = chol_est_wdata;
    end else begin
      est_we = 1'b0;
      est_addr = combine_est_addr;
      est_wdata[127:0] = chol_est_wdata;
    end
  end

  pucch_sram_est estimate (
    .clk(clk),
    .req(est_req),
    .we(est_we),
    .addr(est_addr),
    .wdata(est_wdata),
    .rdata(est_rdata)
  );

endmodule
