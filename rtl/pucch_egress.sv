module pucch_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         activity_in,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [7:0]   ack_tag,
  input  logic [7:0]   ack_status,
  input  logic [2:0]   ack_type,

  input  logic         status_push,
  output logic         status_space,
  input  logic         status_short,
  input  logic         status_long,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [175:0] llr_values,
  input  logic [3:0]   llr_k,
  input  logic [7:0]   llr_tag,
  input  logic [7:0]   llr_status,
  input  logic         llr_decoded,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready
);

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] RESET = 8'h0f;
  localparam logic [7:0] SHORT = 8'h13;
  localparam logic [7:0] LONG = 8'h14;
  localparam logic [7:0] NO_TAG = 8'd255;

  logic         enable_q;
  logic         gated_clk;
  logic         activity;

  // result from search
  logic         result_valid;
  logic [175:0] result_values;
  logic [3:0]   result_k;
  logic [7:0]   result_tag;
  logic [7:0]   result_status;
  logic         result_decoded;
  logic         result_done;
  logic         result_clk;

  // acknowledgement queue
  logic [18:0]  ack_store [0:3];
  logic [18:0]  ack_head;
  logic [1:0]   ack_write;
  logic [1:0]   ack_read;
  logic [2:0]   ack_count;
  logic         ack_pop;

  // final status of decoded allocations
  logic [1:0]   final_store [0:15];
  logic [1:0]   final_head;
  logic [3:0]   final_write;
  logic [3:0]   final_read;
  logic [4:0]   final_count;
  logic         final_pop;

  // formatter
  logic         reset_pending;
  logic         sending;
  logic [1:0]   llr_beat;
  logic [1:0]   llr_beat_last;
  logic         header_ready;
  logic [7:0]   header_status;
  logic [3:0]   header_k;
  logic [191:0] llr_padded;
  logic [15:0]  llr_lane [0:11];
  logic [63:0]  llr_word;
  logic         format_valid;
  logic [65:0]  format_beat;
  logic         push;
  logic         header_pop;

  // staged beat, skid entry and port registers
  logic         stage_valid;
  logic [65:0]  stage_beat;
  logic         stage_load;
  logic         skid_valid;
  logic [65:0]  skid_beat;
  logic         out_valid;
  logic [65:0]  out_beat;
  logic         out_clk;
  logic         filled;
  logic         held;
  logic         stay_skid;

  // clock gate
  assign activity = rst | activity_in | llr_valid | result_valid | (ack_count != 3'd0) | reset_pending | sending
                    | stage_valid;

  always_ff @(posedge clk) begin
    enable_q <= activity;
  end

  pucch_icg gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // result input register
  assign llr_ready = ~result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (llr_valid && llr_ready) begin
      result_valid <= 1'b1;
    end else if (result_done) begin
      result_valid <= 1'b0;
    end
  end

  pucch_icg result_gate (
    .clk(clk),
    .enable(rst | (llr_valid & llr_ready)),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_values <= llr_values;
    result_k <= llr_k;
    result_tag <= llr_tag;
    result_status <= llr_status;
    result_decoded <= llr_decoded;
  end

  // acknowledgement queue
  assign ack_ready = ~ack_count[2];
  assign ack_head = ack_store[ack_read];

  always_ff @(posedge gated_clk) begin
    if (ack_valid && ack_ready) begin
      ack_store[ack_write] <= {ack_type, ack_status, ack_tag};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ack_write <= 2'd0;
      ack_read <= 2'd0;
      ack_count <= 3'd0;
    end else begin
      if (ack_valid && ack_ready) begin
        ack_write <= ack_write + 2'd1;
      end
      if (ack_pop) begin
        ack_read <= ack_read + 2'd1;
      end
      ack_count <= ack_count + {2'd0, ack_valid & ack_ready} - {2'd0, ack_pop};
    end
  end

  // final status queue
  assign status_space = ~final_count[4];
  assign final_head = final_store[final_read];

  always_ff @(posedge gated_clk) begin
    if (status_push) begin
      final_store[final_write] <= {status_long, status_short};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      final_write <= 4'd0;
      final_read <= 4'd0;
      final_count <= 5'd0;
    end else begin
      if (status_push) begin
        final_write <= final_write + 4'd1;
      end
      if (final_pop) begin
        final_read <= final_read + 4'd1;
      end
      final_count <= final_count + {4'd0, status_push} - {4'd0, final_pop};
    end
  end

  // packet formatter
  always_comb begin
    if (!result_decoded) begin
      header_status = result_status;
    end else if (final_head[0]) begin
      header_status = SHORT;
    end else if (final_head[1]) begin
      header_status = LONG;
    end else begin
      header_status = OK;
    end
    header_k = result_decoded ? result_k : 4'd0;
    header_ready = result_valid & (~result_decoded | (final_count != 5'd0));
    llr_beat_last = 2'((result_k - 4'd1) >> 2);

    llr_padded = {16'd0, result_values};
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (4'(bit_index) < result_k) begin
        llr_lane[bit_index] = llr_padded[16 * bit_index +: 16];
      end else begin
        llr_lane[bit_index] = 16'd0;
      end
    end
    case (llr_beat)
      2'd0: llr_word = {llr_lane[3], llr_lane[2], llr_lane[1], llr_lane[0]};
      2'd1: llr_word = {llr_lane[7], llr_lane[6], llr_lane[5], llr_lane[4]};
      default: llr_word = {llr_lane[11], llr_lane[10], llr_lane[9], llr_lane[8]};
    endcase

    format_valid = 1'b1;
    if (reset_pending) begin
      format_beat = {1'b1, 1'b1, 48'd0, RESET, NO_TAG};
    end else if (sending) begin
      format_beat = {1'b0, llr_beat == llr_beat_last, llr_word};
    end else if (ack_count != 3'd0) begin
      format_beat = {1'b1, 1'b1, 45'd0, ack_head};
    end else if (header_ready) begin
      format_beat = {1'b0, header_status != OK, 44'd0, header_k, header_status, result_tag};
    end else begin
      format_valid = 1'b0;
      format_beat = {1'b0, 1'b0, 64'd0};
    end
  end

  assign push = format_valid & stage_load;
  assign ack_pop = push & ~reset_pending & ~sending & (ack_count != 3'd0);
  assign header_pop = push & ~reset_pending & ~sending & (ack_count == 3'd0);
  assign final_pop = header_pop & result_decoded;
  assign result_done = (push & sending & (llr_beat == llr_beat_last)) | (header_pop & (header_status != OK));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reset_pending <= 1'b1;
      sending <= 1'b0;
      llr_beat <= 2'd0;
    end else if (push) begin
      if (reset_pending) begin
        reset_pending <= 1'b0;
      end else if (sending) begin
        llr_beat <= llr_beat + 2'd1;
        sending <= (llr_beat != llr_beat_last);
      end else if (header_pop && (header_status == OK)) begin
        sending <= 1'b1;
        llr_beat <= 2'd0;
      end
    end
  end

  // staged beat
  // The port registers load only from this register and the skid entry, which keeps the cones that
  // m_axis_tready enters down to a few flops.
  assign stage_load = ~stage_valid | ~skid_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= format_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      stage_beat <= format_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!skid_valid) begin
      skid_beat <= stage_beat;
    end
  end

  // port registers
  // The output beat has a clock gate of its own, open while the beat is taken or the register is empty.
  // m_axis_tready so reaches that enable and two flags, and none of the 66 data flops.
  pucch_icg out_gate (
    .clk(clk),
    .enable(rst | m_axis_tready | ~out_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : stage_beat;
  end

  always_comb begin
    filled = (skid_valid | stage_valid) & ~rst;
    held = out_valid & ~rst;
    stay_skid = out_valid & (skid_valid | stage_valid) & ~rst;
  end

  always_ff @(posedge clk) begin
    out_valid <= filled | (held & ~m_axis_tready);
    skid_valid <= stay_skid & ~m_axis_tready;
  end

  assign m_axis_tvalid = out_valid & ~rst;
  assign m_axis_tdata = out_beat[63:0];
  assign m_axis_tlast = out_beat[64];
  assign m_axis_tuser = out_beat[65];

endmodule
