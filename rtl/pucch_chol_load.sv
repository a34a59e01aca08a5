module pucch_chol_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [6:0]   hop_closed,
  input  logic         take,
  output logic         staged,
  output logic         staged_next,
  output logic         busy,
  output logic         hop_read,
  output logic         cov_req,
  output logic [6:0]   cov_addr,
  input  logic         cov_gnt,
  input  logic [63:0]  cov_rdata,
  output logic         est_req,
  output logic [5:0]   est_addr,
  input  logic         est_gnt,
  input  logic [255:0] est_rdata,
  output logic [95:0]  diagonal,
  output logic [179:0] off_diagonal,
  output logic [127:0] channel,
  output logic [4:0]   exponent,
  output logic         four_pairs,
  output logic [4:0]   soft_shift
);

  logic [6:0]         read_count;
  logic [2:0]         step;
  logic [2:0]         word;
  logic               reading;
  logic               granted;
  logic               capture;
  logic               settling;
  logic [2:0]         capture_step;
  logic               last_capture;
  logic [181:0]       estimate;
  logic [63:0]        covariance [4];
  logic signed [15:0] trace_low;
  logic signed [15:0] trace_high;
  logic signed [16:0] trace;
  logic [15:0]        threshold;
  logic               threshold_reachable;
  logic signed [17:0] loading;
  logic signed [16:0] shifted_trace;
  logic [3:0]         load_shift;
  logic [11:0]        load_floor;
  logic [27:0]        threshold_full;
  logic [18:0]        loaded [4];
  logic [7:0][7:0]    channel_high;
  logic [7:0][8:0]    channel_low;
  logic [7:0]         channel_carry;

  // Reads of one PRB-hop: covariance word 0, the estimate entry, then covariance words 1 to 3.
  // The diagonal comes first, and the problem is staged a cycle after the last word, so that
  // the loading has five cycles to settle. A grant arrives late in the cycle, so it only goes
  // into the capture flag, and the word to read is the last one plus that flag.
  assign word = step + 3'(capture);
  assign reading = (hop_closed != read_count) && !staged && !settling && word < 3'd5 && enable && !rst;
  assign est_req = reading && word == 3'd1;
  assign cov_req = reading && word != 3'd1;
  assign est_addr = read_count[5:0];
  assign cov_addr = {read_count[4:0], word == 3'd0 ? 2'd0 : 2'(word - 3'd1)};
  assign granted = (est_req && est_gnt) || (cov_req && cov_gnt);
  assign last_capture = capture && capture_step == 3'd4;
  assign busy = (hop_closed != read_count) || word != 3'd0 || capture || settling || staged || hop_read;
  assign staged_next = !rst && (settling || (staged && !take));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 7'd0;
      step <= 3'd0;
      capture <= 1'b0;
      settling <= 1'b0;
      hop_read <= 1'b0;
    end else begin
      capture <= granted;
      settling <= last_capture;
      hop_read <= last_capture;
      if (last_capture) begin
        step <= 3'd0;
        read_count <= read_count + 7'd1;
      end else begin
        step <= word;
      end
    end
    staged <= staged_next;
  end

  always_ff @(posedge clk) begin
    capture_step <= word;
  end

  // raw entry
  always_ff @(posedge clk) begin
    if (capture) begin
      if (capture_step == 3'd1) begin
        estimate <= est_rdata[181:0];
      end else if (capture_step == 3'd0) begin
        covariance[0] <= cov_rdata;
      end else begin
        covariance[capture_step[1:0] - 2'd1] <= cov_rdata;
      end
    end
  end

  assign load_shift = estimate[164:161];
  assign load_floor = estimate[176:165];
  assign four_pairs = estimate[160];
  assign soft_shift = estimate[181:177];
  assign exponent = {covariance[1][60], covariance[0][63:60]};

  // Diagonal loading, settled five cycles after covariance word 0. The shifted trace exceeds
  // the floor exactly when the trace reaches (floor + 1) << shift, which is found from the
  // estimate entry ahead of the trace.
  assign shifted_trace = trace >>> load_shift;
  assign threshold_full = 28'({16'd0, load_floor} + 28'd1) << load_shift;

  always_ff @(posedge clk) begin
    trace_low <= 16'($signed(covariance[0][14:0])) + 16'($signed(covariance[0][29:15]));
    trace_high <= 16'($signed(covariance[0][44:30])) + 16'($signed(covariance[0][59:45]));
    trace <= 17'(trace_low) + 17'(trace_high);
    threshold <= threshold_full[15:0];
    threshold_reachable <= threshold_full[27:16] == 12'd0;
    if (threshold_reachable && !trace[16] && trace[15:0] >= threshold) begin
      loading <= 18'(shifted_trace);
    end else begin
      loading <= $signed({6'd0, load_floor});
    end
    for (int i = 0; i < 4; i++) begin
      loaded[i] <= 19'($signed(covariance[0][15 * i +: 15])) + 19'(loading);
      diagonal[24 * i +: 24] <= saturate_diagonal(loaded[i]);
    end
  end

  // off-diagonal mantissas in the order R10, R20, R30, R21, R31, R32
  assign off_diagonal[29:0] = covariance[1][29:0];
  assign off_diagonal[59:30] = covariance[1][59:30];
  assign off_diagonal[89:60] = covariance[2][59:30];
  assign off_diagonal[119:90] = covariance[2][29:0];
  assign off_diagonal[149:120] = covariance[3][29:0];
  assign off_diagonal[179:150] = covariance[3][59:30];

  // Channel estimate from the estimate sums, settled two cycles after the estimate entry. The
  // rounding half is added to the low nine bits in the first cycle, and its carry goes on to the
  // high bits with the saturation in the second.
  logic signed [16:0] quotient [8];
  logic               half [8];
  logic [9:0]         low_sum [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      quotient[k] = four_pairs ? 17'($signed(estimate[20 * k +: 20]) >>> 4) : 17'($signed(estimate[20 * k +: 20]) >>> 3);
      half[k] = four_pairs ? estimate[20 * k + 3] : estimate[20 * k + 2];
      low_sum[k] = {1'b0, quotient[k][8:0]} + 10'(half[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      channel_low[k] <= low_sum[k][8:0];
      channel_carry[k] <= low_sum[k][9];
      channel_high[k] <= quotient[k][16:9];
      channel[16 * k +: 16] <= saturate_part({9'($signed(channel_high[k])) + 9'(channel_carry[k]), channel_low[k]});
    end
  end

  function automatic logic [23:0] saturate_diagonal(input logic signed [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return {value[15:0], 8'd0};
    end
    return value[18] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic [15:0] saturate_part(input logic [17:0] rounded);
    if (rounded[17:15] == {3{rounded[15]}}) begin
      return rounded[15:0];
    end
    return rounded[17] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
