module pucch_chest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [127:0] pilot_sample,
  input  logic [3:0]   pilot_prb,
  input  logic [1:0]   pilot_index,
  input  logic         pilot_symbol,
  input  logic         pilot_first,
  input  logic [3:0]   pilot_context,
  input  logic [4:0]   pilot_prb_count,
  input  logic         pilot_two_symbols,
  input  logic         pilot_hopping,
  input  logic [3:0]   pilot_load_shift,
  input  logic [11:0]  pilot_load_floor,
  input  logic [4:0]   pilot_soft_shift,
  output logic [3:0]   dmrs_context,
  output logic         dmrs_symbol,
  input  logic [61:0]  dmrs_state,
  input  logic [6:0]   hop_next,
  input  logic         hop_space,
  output logic         hop_take,
  output logic         hop_close,
  output logic         cov_req,
  output logic         cov_we,
  output logic [6:0]   cov_addr,
  output logic [63:0]  cov_wdata,
  input  logic         cov_gnt,
  input  logic [63:0]  cov_rdata,
  output logic         est_req,
  output logic         est_we,
  output logic [5:0]   est_addr,
  output logic [255:0] est_wdata,
  input  logic         est_gnt,
  input  logic [255:0] est_rdata
);

  localparam int DEPTH = 4;
  localparam int DELAY = 16;

  typedef struct packed {
    logic [127:0] sample;
    logic [3:0]   prb;
    logic [1:0]   index;
    logic         symbol;
    logic         first;
    logic [3:0]   allocation;
    logic         two_symbols;
    logic         hopping;
    logic [3:0]   load_shift;
    logic [11:0]  load_floor;
    logic [4:0]   soft_shift;
  } pilot_t;

  typedef struct packed {
    logic [3:0]  prb;
    logic        symbol;
    logic        two_symbols;
    logic        hopping;
    logic [3:0]  load_shift;
    logic [11:0] load_floor;
    logic [4:0]  soft_shift;
  } job_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] quantity;
    logic [6:0] number;
    logic       merge;
    logic       close;
    logic [4:0] exponent;
  } tag_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_START,
    ISSUE_RUN
  } issue_state_t;

  function automatic logic [61:0] advance2(input logic [61:0] state);
    logic [30:0] x1;
    logic [30:0] x2;
    x1 = state[30:0];
    x2 = state[61:31];
    for (int i = 0; i < 2; i++) begin
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return {x2, x1};
  endfunction

  function automatic logic [19:0] saturate20(input logic signed [20:0] value);
    if (value > 21'sd524287) begin
      return 20'sd524287;
    end
    if (value < -21'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  // clock gate
  logic       busy;
  logic       enable_next;
  logic       clock_enable;
  logic       gated_clk;
  logic       push;
  logic       pop;
  logic [2:0] count;
  logic [2:0] count_next;

  assign push = pilot_valid & pilot_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign enable_next = rst | pilot_valid | busy;

  always_ff @(posedge clk) begin
    clock_enable <= enable_next;
    pilot_ready <= !rst & enable_next & (count_next < 3'(DEPTH));
  end

  pucch_icg gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // raw-pilot delay
  pilot_t           fifo [DEPTH];
  pilot_t           head;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [DELAY-1:0] arrivals;
  logic [2:0]       ripe;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo[write_pointer] <= '{
        sample: pilot_sample,
        prb: pilot_prb,
        index: pilot_index,
        symbol: pilot_symbol,
        first: pilot_first,
        allocation: pilot_context,
        two_symbols: pilot_two_symbols,
        hopping: pilot_hopping,
        load_shift: pilot_load_shift,
        load_floor: pilot_load_floor,
        soft_shift: pilot_soft_shift
      };
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      arrivals <= '0;
      ripe <= '0;
    end else begin
      count <= count_next;
      arrivals <= {arrivals[DELAY-2:0], push};
      ripe <= ripe + 3'(arrivals[DELAY-1]) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // dmrs sequence of the head pilot
  logic        job_valid;
  logic        start;
  logic        loading;
  logic [61:0] sequence_state;
  logic        dmrs_i;
  logic        dmrs_q;

  assign head = fifo[read_pointer];
  assign dmrs_context = head.allocation;
  assign dmrs_symbol = head.symbol;
  assign start = (ripe != 3'd0) && !loading && !(head.index == 2'd3 && job_valid);
  assign pop = loading;
  assign dmrs_i = sequence_state[0] ^ sequence_state[31];
  assign dmrs_q = sequence_state[1] ^ sequence_state[32];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else begin
      loading <= start;
    end
    if (start && head.first) begin
      sequence_state <= dmrs_state;
    end else if (loading) begin
      sequence_state <= advance2(sequence_state);
    end
  end

  // least squares, p = y conj(c)
  logic signed [17:0] least_re [4];
  logic signed [17:0] least_im [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic signed [17:0] in_phase;
      logic signed [17:0] quadrature;
      in_phase = 18'(signed'(head.sample[32 * s +: 16]));
      quadrature = 18'(signed'(head.sample[32 * s + 16 +: 16]));
      least_re[s] = (dmrs_i ? -in_phase : in_phase) + (dmrs_q ? -quadrature : quadrature);
      least_im[s] = (dmrs_i ? -quadrature : quadrature) + (dmrs_q ? in_phase : -in_phase);
    end
  end

  logic               estimate_valid;
  logic [1:0]         estimate_index;
  job_t               estimate_job;
  logic signed [17:0] estimate_re [4];
  logic signed [17:0] estimate_im [4];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= loading;
    end
    if (loading) begin
      estimate_re <= least_re;
      estimate_im <= least_im;
      estimate_index <= head.index;
      estimate_job <= '{
        prb: head.prb,
        symbol: head.symbol,
        two_symbols: head.two_symbols,
        hopping: head.hopping,
        load_shift: head.load_shift,
        load_floor: head.load_floor,
        soft_shift: head.soft_shift
      };
    end
  end

  // sums and pair differences of one PRB
  logic signed [17:0] held_re [4];
  logic signed [17:0] held_im [4];
  logic signed [19:0] sum_re [4];
  logic signed [19:0] sum_im [4];
  logic signed [18:0] first_re [4];
  logic signed [18:0] first_im [4];
  job_t               job;
  logic signed [18:0] job_d0_re [4];
  logic signed [18:0] job_d0_im [4];
  logic signed [18:0] job_d1_re [4];
  logic signed [18:0] job_d1_im [4];
  logic signed [20:0] job_sum_re [4];
  logic signed [20:0] job_sum_im [4];
  logic               job_release;
  logic               estimate_returning;

  always_ff @(posedge gated_clk) begin
    if (estimate_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (estimate_index == 2'd0) begin
          sum_re[s] <= 20'(estimate_re[s]);
          sum_im[s] <= 20'(estimate_im[s]);
        end else begin
          sum_re[s] <= sum_re[s] + 20'(estimate_re[s]);
          sum_im[s] <= sum_im[s] + 20'(estimate_im[s]);
        end
        if (!estimate_index[0]) begin
          held_re[s] <= estimate_re[s];
          held_im[s] <= estimate_im[s];
        end
        if (estimate_index == 2'd1) begin
          first_re[s] <= 19'(held_re[s]) - 19'(estimate_re[s]);
          first_im[s] <= 19'(held_im[s]) - 19'(estimate_im[s]);
        end
      end
    end
    if (estimate_valid && estimate_index == 2'd3) begin
      job <= estimate_job;
      for (int s = 0; s < 4; s++) begin
        job_d0_re[s] <= first_re[s];
        job_d0_im[s] <= first_im[s];
        job_d1_re[s] <= 19'(held_re[s]) - 19'(estimate_re[s]);
        job_d1_im[s] <= 19'(held_im[s]) - 19'(estimate_im[s]);
        job_sum_re[s] <= 21'(sum_re[s] + 20'(estimate_re[s]));
        job_sum_im[s] <= 21'(sum_im[s] + 20'(estimate_im[s]));
      end
    end else if (estimate_returning) begin
      for (int s = 0; s < 4; s++) begin
        job_sum_re[s] <= job_sum_re[s] + 21'(signed'(est_rdata[40 * s +: 20]));
        job_sum_im[s] <= job_sum_im[s] + 21'(signed'(est_rdata[40 * s + 20 +: 20]));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (estimate_valid && estimate_index == 2'd3) begin
      job_valid <= 1'b1;
    end else if (job_release) begin
      job_valid <= 1'b0;
    end
  end

  // job kinds: the second symbol without hopping merges into the entry of the first
  logic job_merge;
  logic job_close;
  logic job_save;

  assign job_save = job.two_symbols & !job.hopping & !job.symbol;
  assign job_merge = job.two_symbols & !job.hopping & job.symbol;
  assign job_close = !job_save;

  // issue of the sixteen covariance quantities
  issue_state_t issue_state;
  logic [3:0]   quantity;
  logic [6:0]   number;
  logic [6:0]   base;
  logic [6:0]   merge_number;
  logic [1:0]   word;
  logic         read_request;
  logic         issue;
  logic         estimate_read;
  logic         estimate_write;
  logic         estimate_written;
  logic [3:0]   pending;
  logic [4:0]   saved_exponent [16];

  assign merge_number = base + 7'(job.prb);
  assign word = quantity[3:2];
  assign read_request = (issue_state == ISSUE_RUN) && job_merge && quantity[1:0] == 2'd0 && !pending[word];
  assign issue = (issue_state == ISSUE_RUN)
                 && !(quantity[1:0] == 2'd0 && pending[word])
                 && !(read_request && !cov_gnt)
                 && !(quantity == 4'd15 && !estimate_written);
  assign job_release = issue && quantity == 4'd15;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_state <= ISSUE_IDLE;
      quantity <= '0;
      hop_take <= 1'b0;
    end else begin
      hop_take <= 1'b0;
      case (issue_state)
        ISSUE_IDLE: begin
          quantity <= '0;
          if (job_valid) begin
            issue_state <= ISSUE_START;
          end
        end
        ISSUE_START: begin
          if (job_merge) begin
            if (est_gnt) begin
              number <= merge_number;
              issue_state <= ISSUE_RUN;
            end
          end else if (hop_space) begin
            hop_take <= 1'b1;
            number <= hop_next;
            if (job_save && job.prb == 4'd0) begin
              base <= hop_next;
            end
            issue_state <= ISSUE_RUN;
          end
        end
        default: begin
          if (issue) begin
            quantity <= quantity + 4'd1;
            if (quantity == 4'd15) begin
              issue_state <= ISSUE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // estimate entry: read back for a merge, then one write
  assign estimate_read = (issue_state == ISSUE_START) && job_merge;
  assign estimate_write = (issue_state == ISSUE_RUN) && !estimate_written && !estimate_returning;
  assign est_req = estimate_read | estimate_write;
  assign est_we = estimate_write;
  assign est_addr = estimate_read ? merge_number[5:0] : number[5:0];

  always_comb begin
    est_wdata = '0;
    for (int s = 0; s < 4; s++) begin
      est_wdata[40 * s +: 20] = saturate20(job_sum_re[s]);
      est_wdata[40 * s + 20 +: 20] = saturate20(job_sum_im[s]);
    end
    est_wdata[160] = job.two_symbols & !job.hopping;
    est_wdata[164:161] = job.load_shift;
    est_wdata[176:165] = job.load_floor;
    est_wdata[181:177] = job.soft_shift;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      estimate_returning <= 1'b0;
      estimate_written <= 1'b0;
    end else begin
      estimate_returning <= estimate_read & est_gnt;
      if (issue_state == ISSUE_START) begin
        estimate_written <= 1'b0;
      end else if (estimate_write && est_gnt) begin
        estimate_written <= 1'b1;
      end
    end
  end

  // operands: Re and Im of d_i conj(d_k) over both pairs, or |d_i|^2
  logic [1:0]         row;
  logic [1:0]         column;
  logic               imaginary;
  logic signed [18:0] operand_a [4];
  logic signed [18:0] operand_b [4];
  tag_t               issue_tag;

  always_comb begin
    imaginary = quantity[0];
    case (quantity)
      4'd4, 4'd5: {row, column} = {2'd1, 2'd0};
      4'd6, 4'd7: {row, column} = {2'd2, 2'd0};
      4'd8, 4'd9: {row, column} = {2'd2, 2'd1};
      4'd10, 4'd11: {row, column} = {2'd3, 2'd0};
      4'd12, 4'd13: {row, column} = {2'd3, 2'd1};
      4'd14, 4'd15: {row, column} = {2'd3, 2'd2};
      default: begin
        {row, column} = {quantity[1:0], quantity[1:0]};
        imaginary = 1'b0;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_tag.valid <= 1'b0;
    end else begin
      issue_tag.valid <= issue;
    end
    if (issue) begin
      operand_a[0] <= imaginary ? job_d0_im[row] : job_d0_re[row];
      operand_b[0] <= job_d0_re[column];
      operand_a[1] <= imaginary ? job_d0_re[row] : job_d0_im[row];
      operand_b[1] <= job_d0_im[column];
      operand_a[2] <= imaginary ? job_d1_im[row] : job_d1_re[row];
      operand_b[2] <= job_d1_re[column];
      operand_a[3] <= imaginary ? job_d1_re[row] : job_d1_im[row];
      operand_b[3] <= job_d1_im[column];
      issue_tag.quantity <= quantity;
      issue_tag.number <= number;
      issue_tag.merge <= job_merge;
      issue_tag.close <= job_close;
      issue_tag.exponent <= saved_exponent[job.prb];
    end
  end

  // products, two stages
  logic signed [37:0] product [4];
  tag_t               multiply_tag;

  for (genvar m = 0; m < 4; m++) begin : multipliers
    pucch_chest_multiplier multiplier (
      .clk(gated_clk),
      .a(operand_a[m]),
      .b(operand_b[m]),
      .product(product[m])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      multiply_tag.valid <= 1'b0;
    end else begin
      multiply_tag <= issue_tag;
    end
  end

  logic signed [38:0] pair_sum0;
  logic signed [38:0] pair_sum1;
  logic               subtract;
  tag_t               pair_tag;

  assign subtract = (multiply_tag.quantity >= 4'd4) && multiply_tag.quantity[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_tag.valid <= 1'b0;
    end else begin
      pair_tag <= multiply_tag;
    end
    pair_sum0 <= 39'(product[0]) + (subtract ? -39'(product[1]) : 39'(product[1]));
    pair_sum1 <= 39'(product[2]) + (subtract ? -39'(product[3]) : 39'(product[3]));
  end

  // exact quantity, with the stored entry expanded for a merge
  logic [63:0]        read_word [2];
  logic               read_return;
  logic               read_parity;
  logic signed [14:0] stored;
  logic signed [40:0] expanded;
  logic signed [40:0] total;
  tag_t               sum_tag;

  assign stored = signed'(read_word[pair_tag.quantity[2]][15 * pair_tag.quantity[1:0] +: 15]);
  assign expanded = pair_tag.merge ? (41'(stored) <<< pair_tag.exponent) : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_return <= 1'b0;
      sum_tag.valid <= 1'b0;
    end else begin
      read_return <= read_request & cov_gnt;
      sum_tag <= pair_tag;
    end
    read_parity <= word[0];
    if (read_return) begin
      read_word[read_parity] <= cov_rdata;
    end
    total <= 41'(pair_sum0) + 41'(pair_sum1) + expanded;
  end

  // block exponent from the diagonal
  logic signed [40:0] diagonal [4];
  logic [40:0]        diagonal_or;
  logic [4:0]         exponent_next;
  logic [4:0]         exponent;
  logic               diagonal_last;
  logic [6:0]         diagonal_number;
  logic [2:0]         diagonal_count;
  logic [2:0]         diagonal_field;
  tag_t               normalize_tag;
  logic [14:0]        diagonal_mantissa;
  logic [14:0]        mantissa;
  logic [63:0]        write_buffer [4];
  logic [6:0]         pending_number [4];
  logic               pending_close;

  assign diagonal_last = sum_tag.valid && sum_tag.quantity == 4'd3;
  assign diagonal_or = diagonal[0] | diagonal[1] | diagonal[2] | total;

  always_comb begin
    exponent_next = '0;
    for (int b = 13; b <= 40; b++) begin
      if (diagonal_or[b]) begin
        exponent_next = 5'(b - 12);
      end
    end
  end

  pucch_chest_normalize diagonal_normalize (
    .clk(gated_clk),
    .value(diagonal[diagonal_count[1:0]]),
    .exponent(exponent),
    .mantissa(diagonal_mantissa)
  );

  pucch_chest_normalize lower_normalize (
    .clk(gated_clk),
    .value(total),
    .exponent(exponent),
    .mantissa(mantissa)
  );

  always_ff @(posedge gated_clk) begin
    if (sum_tag.valid && sum_tag.quantity < 4'd4) begin
      diagonal[sum_tag.quantity[1:0]] <= total;
    end
    if (diagonal_last) begin
      exponent <= exponent_next;
      diagonal_number <= sum_tag.number;
      write_buffer[0][63:60] <= exponent_next[3:0];
      write_buffer[1][63:60] <= {3'b0, exponent_next[4]};
      if (job_save) begin
        saved_exponent[job.prb] <= exponent_next;
      end
    end
    if (diagonal_field != 3'd0) begin
      write_buffer[0][15 * (diagonal_field[1:0]) +: 15] <= diagonal_mantissa;
    end
    if (normalize_tag.valid && normalize_tag.quantity >= 4'd4) begin
      write_buffer[normalize_tag.quantity[3:2]][15 * normalize_tag.quantity[1:0] +: 15] <= mantissa;
    end
    write_buffer[2][63:60] <= '0;
    write_buffer[3][63:60] <= '0;
  end

  // the diagonal is normalized once the exponent is known, one value a cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diagonal_count <= '0;
      diagonal_field <= '0;
      normalize_tag.valid <= 1'b0;
    end else begin
      diagonal_field <= diagonal_count;
      normalize_tag <= sum_tag;
    end
    if (rst) begin
      diagonal_count <= '0;
    end else if (diagonal_last) begin
      diagonal_count <= 3'd4;
    end else if (diagonal_count != 3'd0) begin
      diagonal_count <= diagonal_count - 3'd1;
    end
  end

  // covariance writes, lowest word first, behind the reads
  logic [1:0] write_word;
  logic       write_request;

  always_comb begin
    write_word = 2'd3;
    for (int w = 2; w >= 0; w--) begin
      if (pending[w]) begin
        write_word = 2'(w);
      end
    end
  end

  assign write_request = (pending != 4'd0) && !read_request;
  assign cov_req = read_request | write_request;
  assign cov_we = !read_request;
  assign cov_addr = read_request ? {number[4:0], word} : {pending_number[write_word][4:0], write_word};
  assign cov_wdata = write_buffer[write_word];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= '0;
      hop_close <= 1'b0;
    end else begin
      hop_close <= write_request && cov_gnt && write_word == 2'd3 && pending_close;
      for (int w = 0; w < 4; w++) begin
        if (write_request && cov_gnt && write_word == 2'(w)) begin
          pending[w] <= 1'b0;
        end
      end
      if (diagonal_field == 3'd1) begin
        pending[0] <= 1'b1;
      end
      if (normalize_tag.valid && normalize_tag.quantity >= 4'd4 && normalize_tag.quantity[1:0] == 2'd3) begin
        pending[normalize_tag.quantity[3:2]] <= 1'b1;
      end
    end
    if (diagonal_field == 3'd1) begin
      pending_number[0] <= diagonal_number;
    end
    if (normalize_tag.valid && normalize_tag.quantity >= 4'd4 && normalize_tag.quantity[1:0] == 2'd3) begin
      pending_number[normalize_tag.quantity[3:2]] <= normalize_tag.number;
    end
    if (normalize_tag.valid && normalize_tag.quantity == 4'd15) begin
      pending_close <= normalize_tag.close;
    end
  end

  assign busy = (count != 3'd0) || loading || estimate_valid || job_valid || (issue_state != ISSUE_IDLE)
                || issue_tag.valid || multiply_tag.valid || pair_tag.valid || sum_tag.valid || normalize_tag.valid
                || (diagonal_field != 3'd0)
                || (diagonal_count != 3'd0) || (pending != 4'd0) || hop_take || hop_close || read_return
                || estimate_returning;

endmodule
