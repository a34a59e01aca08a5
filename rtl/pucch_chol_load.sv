module pucch_chol_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [6:0]   hop_closed,
  input  logic         take,
  output logic         staged,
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
  logic               reading;
  logic               granted;
  logic               capture;
  logic [2:0]         capture_step;
  logic               last_capture;
  logic [181:0]       estimate;
  logic [63:0]        covariance [4];
  logic signed [16:0] trace;
  logic signed [17:0] loading;
  logic signed [16:0] shifted_trace;
  logic [3:0]         load_shift;
  logic [11:0]        load_floor;

  // reads of one PRB-hop: estimate entry, then covariance words 0 to 3
  assign reading = (hop_closed != read_count) && !staged && step < 3'd5 && enable && !rst;
  assign est_req = reading && step == 3'd0;
  assign cov_req = reading && step != 3'd0;
  assign est_addr = read_count[5:0];
  assign cov_addr = {read_count[4:0], 2'(step - 3'd1)};
  assign granted = (est_req && est_gnt) || (cov_req && cov_gnt);
  assign last_capture = capture && capture_step == 3'd4;
  assign busy = (hop_closed != read_count) || step != 3'd0 || capture || staged || hop_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 7'd0;
      step <= 3'd0;
      capture <= 1'b0;
      staged <= 1'b0;
      hop_read <= 1'b0;
    end else begin
      capture <= granted;
      hop_read <= last_capture;
      if (last_capture) begin
        step <= 3'd0;
        staged <= 1'b1;
        read_count <= read_count + 7'd1;
      end else begin
        if (granted) begin
          step <= step + 3'd1;
        end
        if (take) begin
          staged <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_step <= step;
  end

  // raw entry
  always_ff @(posedge clk) begin
    if (capture) begin
      if (capture_step == 3'd0) begin
        estimate <= est_rdata[181:0];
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

  // diagonal loading, settled three cycles after covariance word 0
  assign shifted_trace = trace >>> load_shift;

  always_ff @(posedge clk) begin
    trace <= 17'($signed(covariance[0][14:0])) + 17'($signed(covariance[0][29:15])) + 17'($signed(covariance[0][44:30])) + 17'($signed(covariance[0][59:45]));
    loading <= (18'(shifted_trace) > $signed({6'd0, load_floor})) ? 18'(shifted_trace) : $signed({6'd0, load_floor});
    for (int i = 0; i < 4; i++) begin
      diagonal[24 * i +: 24] <= saturate_diagonal(19'($signed(covariance[0][15 * i +: 15])) + 19'(loading));
    end
  end

  // off-diagonal mantissas in the order R10, R20, R30, R21, R31, R32
  assign off_diagonal[29:0] = covariance[1][29:0];
  assign off_diagonal[59:30] = covariance[1][59:30];
  assign off_diagonal[89:60] = covariance[2][59:30];
  assign off_diagonal[119:90] = covariance[2][29:0];
  assign off_diagonal[149:120] = covariance[3][29:0];
  assign off_diagonal[179:150] = covariance[3][59:30];

  // channel estimate from the estimate sums, settled one cycle after the estimate entry
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      channel[16 * k +: 16] <= estimate_part($signed(estimate[20 * k +: 20]), four_pairs);
    end
  end

  function automatic logic [23:0] saturate_diagonal(input logic signed [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return {value[15:0], 8'd0};
    end
    return value[18] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic [15:0] estimate_part(input logic signed [19:0] sum, input logic eight_pilots);
    logic signed [20:0] rounded;
    rounded = eight_pilots ? (21'(sum) + 21'sd8) >>> 4 : (21'(sum) + 21'sd4) >>> 3;
    if (rounded[20:15] == {6{rounded[15]}}) begin
      return rounded[15:0];
    end
    return rounded[20] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
