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
  output logic [181:0] est_wdata,
  input  logic         est_gnt,
  input  logic [255:0] est_rdata
);

  localparam int DEPTH = 4;
  localparam int DELAY = 16;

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
    logic [127:0] sample;
    logic [1:0]   index;
    logic         first;
    logic [3:0]   allocation;
    job_t         job;
  } pilot_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [1:0] index;
  } lane_tag_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] quantity;
    logic [6:0] number;
    logic       merge;
    logic       close;
    logic [4:0] exponent;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] word;
    logic [1:0] field;
    logic [6:0] number;
    logic       close;
  } field_tag_t;

  typedef enum logic {
    ISSUE_IDLE,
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
  logic       pushed;
  logic       pop;
  logic       turn;
  logic [2:0] count;
  logic [2:0] count_next;

  assign push = pilot_valid & pilot_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign enable_next = rst | pilot_valid | busy;

  always_ff @(posedge clk) begin
    clock_enable <= enable_next;
    pilot_ready <= !rst & (count_next < 3'(DEPTH));
  end

  pucch_icg gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // raw-pilot delay, oldest entry at the head
  // The queue and its count run on the free clock, so that an idle chest takes a DMRS RE while
  // its gate is still closed. The gated side wakes up on the next edge and sees the arrival as
  // pushed, which stands for the first stage of the delay.
  pilot_t           fifo [DEPTH];
  pilot_t           incoming;
  pilot_t           head;
  logic [2:0]       write_slot;
  logic [DELAY-2:0] arrivals;
  logic [2:0]       ripe;

  always_comb begin
    incoming.sample = pilot_sample;
    incoming.index = pilot_index;
    incoming.first = pilot_first;
    incoming.allocation = pilot_context;
    incoming.job.prb = pilot_prb;
    incoming.job.symbol = pilot_symbol;
    incoming.job.two_symbols = pilot_two_symbols;
    incoming.job.hopping = pilot_hopping;
    incoming.job.load_shift = pilot_load_shift;
    incoming.job.load_floor = pilot_load_floor;
    incoming.job.soft_shift = pilot_soft_shift;
  end

  assign write_slot = count - 3'(pop);
  assign head = fifo[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      pushed <= 1'b0;
    end else begin
      count <= count_next;
      pushed <= push;
    end
  end

  // The head entry turns its sample by one stream after each of the first three lanes, so the
  // stream always sits in bits 31:0 and needs no select.
  for (genvar e = 0; e < DEPTH; e++) begin : entries
    logic   entry_write;
    logic   entry_turn;
    logic   entry_enable;
    logic   entry_clk;
    pilot_t entry;
    pilot_t turned;

    assign entry_write = push && write_slot == 3'(e);
    assign entry_turn = e == 0 && turn;
    assign fifo[e] = entry;

    always_comb begin
      turned = entry;
      turned.sample = {entry.sample[31:0], entry.sample[127:32]};
    end

    // the enable is a net of its own because Icarus evaluates this genvar compare as unknown
    // inside a port connection
    assign entry_enable = rst | entry_write | (pop && e < DEPTH - 1) | entry_turn;

    pucch_icg entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= incoming;
      end else if (pop || e != 0) begin
        entry <= fifo[e < DEPTH - 1 ? e + 1 : e];
      end else begin
        entry <= turned;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrivals <= '0;
      ripe <= '0;
    end else begin
      arrivals <= {arrivals[DELAY-3:0], pushed};
      ripe <= ripe + 3'(arrivals[DELAY-2]) - 3'(pop);
    end
  end

  // one stream of the head pilot a cycle
  logic        lane_active;
  logic [1:0]  lane;
  logic        start;
  logic        lane_valid;
  logic [1:0]  lane_index;
  logic        merge_head;
  logic        prior_read;
  logic        prior_ready;
  logic        prior_return;
  logic        job_valid;
  logic        job_loaded;
  logic        job_ending;
  logic        job_pending;
  logic        sums_held;
  logic        estimate_written;
  job_t        front_job;
  logic [61:0] sequence_state;
  logic        dmrs_i;
  logic        dmrs_q;
  lane_tag_t   pair_tag;
  logic        pair_accumulate;
  lane_tag_t   least_tag;

  assign dmrs_context = head.allocation;
  assign dmrs_symbol = head.job.symbol;
  assign merge_head = head.job.two_symbols && !head.job.hopping && head.job.symbol && head.index == 2'd0;
  assign start = !lane_active && ripe != 3'd0
                 && !(head.index == 2'd3 && job_valid && !job_ending)
                 && !(head.index == 2'd0 && sums_held)
                 && !(merge_head && !prior_ready);
  assign lane_valid = start | lane_active;
  assign lane_index = lane_active ? lane : 2'd0;
  assign pop = lane_valid && lane_index == 2'd3;
  assign turn = lane_valid && lane_index != 2'd3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_active <= 1'b0;
      job_pending <= 1'b0;
    end else begin
      lane_active <= lane_valid && lane_index != 2'd3;
      if (start && head.index == 2'd3) begin
        job_pending <= 1'b1;
      end else if (job_loaded) begin
        job_pending <= 1'b0;
      end
    end
    lane <= lane_index + 2'd1;
    if (start) begin
      front_job <= head.job;
    end
    if (start && head.first) begin
      sequence_state <= dmrs_state;
      dmrs_i <= dmrs_state[0] ^ dmrs_state[31];
      dmrs_q <= dmrs_state[1] ^ dmrs_state[32];
    end else if (pair_tag.valid && pair_tag.lane == 2'd3) begin
      // two steps on, the output bits come from bits 2 and 3 of each register
      sequence_state <= advance2(sequence_state);
      dmrs_i <= sequence_state[2] ^ sequence_state[33];
      dmrs_q <= sequence_state[3] ^ sequence_state[34];
    end
  end

  // I + Q and Q - I of the stream, and their negatives
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic signed [16:0] pair_sum;
  logic signed [16:0] pair_difference;
  logic signed [17:0] negated_sum;
  logic signed [16:0] negated_difference;

  assign in_phase = signed'(head.sample[15:0]);
  assign quadrature = signed'(head.sample[31:16]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_tag.valid <= 1'b0;
    end else begin
      pair_tag.valid <= lane_valid;
    end
    pair_sum <= 17'(in_phase) + 17'(quadrature);
    pair_difference <= 17'(quadrature) - 17'(in_phase);
    negated_sum <= 18'(~in_phase) + 18'(~quadrature) + 18'sd2;
    negated_difference <= 17'(in_phase) - 17'(quadrature);
    pair_tag.lane <= lane_index;
    pair_tag.index <= head.index;
    pair_accumulate <= head.index != 2'd0 || merge_head;
  end

  // least squares p = y conj(c), and -p for the pair difference
  // Re p is +-(I + Q) when both DMRS bits agree, else +-(Q - I).
  logic signed [17:0] least_re;
  logic signed [17:0] least_im;
  logic signed [17:0] negated_re;
  logic signed [17:0] negated_im;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      least_tag.valid <= 1'b0;
    end else begin
      least_tag.valid <= pair_tag.valid;
    end
    case ({dmrs_i, dmrs_q})
      2'b00: begin
        least_re <= 18'(pair_sum);
        least_im <= 18'(pair_difference);
        negated_re <= negated_sum;
        negated_im <= 18'(negated_difference);
      end
      2'b01: begin
        least_re <= 18'(negated_difference);
        least_im <= 18'(pair_sum);
        negated_re <= 18'(pair_difference);
        negated_im <= negated_sum;
      end
      2'b10: begin
        least_re <= 18'(pair_difference);
        least_im <= negated_sum;
        negated_re <= 18'(negated_difference);
        negated_im <= 18'(pair_sum);
      end
      default: begin
        least_re <= negated_sum;
        least_im <= 18'(negated_difference);
        negated_re <= 18'(pair_sum);
        negated_im <= 18'(pair_difference);
      end
    endcase
    least_tag.lane <= pair_tag.lane;
    least_tag.index <= pair_tag.index;
  end

  // estimate sums and pair differences, one stream a cycle on rotating registers
  logic signed [20:0] sum_re [4];
  logic signed [20:0] sum_im [4];
  logic signed [17:0] held_re [4];
  logic signed [17:0] held_im [4];
  logic signed [18:0] first_re [4];
  logic signed [18:0] first_im [4];
  logic signed [20:0] accumulated_re;
  logic signed [20:0] accumulated_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;
  job_t               job;
  logic signed [18:0] job_d0_re [4];
  logic signed [18:0] job_d0_im [4];
  logic signed [18:0] job_d1_re [4];
  logic signed [18:0] job_d1_im [4];
  logic               job_release;

  assign job_loaded = least_tag.valid && least_tag.index == 2'd3 && least_tag.lane == 2'd3;
  assign accumulated_re = sum_re[0] + 21'(least_re);
  assign accumulated_im = sum_im[0] + 21'(least_im);
  assign difference_re = 19'(held_re[0]) + 19'(negated_re);
  assign difference_im = 19'(held_im[0]) + 19'(negated_im);

  logic sum_clear;
  logic sum_clk;
  logic stream_clk;
  logic job_clk;

  // The head of the sum ring is cleared while the first pilot of a PRB is one stage ahead of the
  // adder, which then needs no mask for it.
  assign sum_clear = pair_tag.valid && !pair_accumulate;

  pucch_icg sum_gate (
    .clk(clk),
    .enable(clock_enable & (rst | least_tag.valid | prior_return | sum_clear)),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  pucch_icg stream_gate (
    .clk(clk),
    .enable(clock_enable & (rst | least_tag.valid)),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  pucch_icg job_gate (
    .clk(clk),
    .enable(clock_enable & (rst | (least_tag.valid && least_tag.index == 2'd3))),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (prior_return) begin
        sum_re[s] <= 21'(signed'(est_rdata[40 * s +: 20]));
        sum_im[s] <= 21'(signed'(est_rdata[40 * s + 20 +: 20]));
      end else if (s == 0 && (sum_clear || !least_tag.valid)) begin
        sum_re[s] <= '0;
        sum_im[s] <= '0;
      end else if (least_tag.valid && s < 3) begin
        sum_re[s] <= sum_re[s < 3 ? s + 1 : s];
        sum_im[s] <= sum_im[s < 3 ? s + 1 : s];
      end else if (least_tag.valid) begin
        sum_re[s] <= accumulated_re;
        sum_im[s] <= accumulated_im;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    for (int s = 0; s < 3; s++) begin
      held_re[s] <= held_re[s + 1];
      held_im[s] <= held_im[s + 1];
      first_re[s] <= first_re[s + 1];
      first_im[s] <= first_im[s + 1];
    end
    held_re[3] <= least_tag.index[0] ? held_re[0] : least_re;
    held_im[3] <= least_tag.index[0] ? held_im[0] : least_im;
    first_re[3] <= least_tag.index == 2'd1 ? difference_re : first_re[0];
    first_im[3] <= least_tag.index == 2'd1 ? difference_im : first_im[0];
  end

  always_ff @(posedge job_clk) begin
    for (int s = 0; s < 3; s++) begin
      job_d0_re[s] <= job_d0_re[s + 1];
      job_d0_im[s] <= job_d0_im[s + 1];
      job_d1_re[s] <= job_d1_re[s + 1];
      job_d1_im[s] <= job_d1_im[s + 1];
    end
    job_d0_re[3] <= first_re[0];
    job_d0_im[3] <= first_im[0];
    job_d1_re[3] <= difference_re;
    job_d1_im[3] <= difference_im;
    if (least_tag.lane == 2'd0) begin
      job <= front_job;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      estimate_written <= 1'b0;
    end else if (job_loaded) begin
      job_valid <= 1'b1;
      estimate_written <= 1'b0;
    end else begin
      if (job_release) begin
        job_valid <= 1'b0;
      end
      if (est_req && est_we && est_gnt) begin
        estimate_written <= 1'b1;
      end
    end
  end

  // job kinds: the second symbol without hopping merges into the entry of the first
  logic job_merge;
  logic job_save;

  assign job_save = job.two_symbols & !job.hopping & !job.symbol;
  assign job_merge = job.two_symbols & !job.hopping & job.symbol;

  // issue of the sixteen covariance quantities
  issue_state_t issue_state;
  logic [3:0]   quantity;
  logic [6:0]   number;
  logic [6:0]   base;
  logic [6:0]   prior_number;
  logic [1:0]   word;
  logic         opening;
  logic         word_busy;
  logic         read_request;
  logic         issue;
  logic         estimate_write;
  logic [3:0]   pending;
  logic         diagonal_wait;
  logic [6:0]   recent_number;
  logic         same_number;
  logic         space;
  logic         word_read;
  logic         read_ahead;
  logic         read_first;
  logic [6:0]   merge_number;
  logic         merge_same;
  logic [4:0]   saved_exponent [16];

  // A word buffer is reused only once its previous contents are written. Word 0 takes the
  // diagonal after the last quantity, so that check is made at quantity 15, and a merge also
  // waits there before it reads word 0 of an entry that may be the one still being written.
  // same_number is kept equal to recent_number == number.
  // cov_gnt answers cov_req in the same cycle, so the issue must not wait on it. A merge reads
  // each word a cycle ahead (word 0 in IDLE, the others with the last quantity of the word
  // before) and issues the first quantity of the word once word_read is set. A read that could
  // not go ahead is made at that first quantity instead.
  assign word = quantity[3:2];
  assign opening = quantity[1:0] == 2'd0;
  assign word_busy = word == 2'd0 ? ((pending[0] || diagonal_wait) && same_number) : pending[word];
  assign read_first = (issue_state == ISSUE_IDLE) && job_valid && job_merge
                      && !((pending[0] || diagonal_wait) && merge_same);
  assign read_ahead = (issue_state == ISSUE_RUN) && job_merge && quantity[1:0] == 2'd3 && quantity != 4'd15
                      && !pending[word + 2'd1];
  assign read_request = !word_read && (read_first || read_ahead
                                       || ((issue_state == ISSUE_RUN) && job_merge && opening && !word_busy));
  assign issue = (issue_state == ISSUE_RUN)
                 && !(opening && word_busy && (word != 2'd0 || job_merge))
                 && !(opening && job_merge && !word_read)
                 && !(quantity == 4'd15 && (!estimate_written || pending[0] || diagonal_wait));
  assign job_release = issue && quantity == 4'd15;

  // The last two quantities issue without a stall once the estimate is written, so the next
  // PRB may start into the job registers two cycles early; it writes them from then on.
  assign job_ending = (issue_state == ISSUE_RUN) && quantity[3:1] == 3'b111 && estimate_written
                      && !pending[0] && !diagonal_wait;

  // merge entry number and its compare, a cycle early
  // The job and base are steady for several cycles before a merge job is valid, and the compare
  // takes recent_number as a release in the same cycle leaves it.
  always_ff @(posedge gated_clk) begin
    merge_number <= base + 7'(job.prb);
    merge_same <= (job_release ? number : recent_number) == base + 7'(job.prb);
  end

  // hop_space is taken a cycle late. Space shrinks only through a take of chest itself, and the
  // next take comes a PRB later.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_state <= ISSUE_IDLE;
      quantity <= '0;
      hop_take <= 1'b0;
      space <= 1'b0;
      word_read <= 1'b0;
    end else begin
      hop_take <= 1'b0;
      space <= hop_space;
      if (read_request && cov_gnt) begin
        word_read <= 1'b1;
      end else if (issue && opening) begin
        word_read <= 1'b0;
      end
      case (issue_state)
        ISSUE_IDLE: begin
          quantity <= '0;
          if (job_valid && job_merge) begin
            number <= merge_number;
            same_number <= merge_same;
            issue_state <= ISSUE_RUN;
          end else if (job_valid && space) begin
            hop_take <= 1'b1;
            number <= hop_next;
            same_number <= recent_number == hop_next;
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
              recent_number <= number;
              same_number <= 1'b1;
              issue_state <= ISSUE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // estimate ring: each PRB-hop writes its entry straight from the sum registers, so the next
  // PRB starts only after that write. A merging PRB first reads back the sums of the first
  // symbol into the same registers.
  assign sums_held = job_pending || (job_valid && !estimate_written);
  assign prior_number = base + 7'(head.job.prb);
  assign prior_read = ripe != 3'd0 && merge_head && !prior_ready && !lane_active && !pair_tag.valid
                      && !sums_held;
  assign estimate_write = job_valid && (issue_state == ISSUE_RUN) && !estimate_written;
  assign est_req = estimate_write | prior_read;
  assign est_we = estimate_write;
  assign est_addr = prior_read ? prior_number[5:0] : number[5:0];

  always_comb begin
    est_wdata = '0;
    for (int s = 0; s < 4; s++) begin
      est_wdata[40 * s +: 20] = saturate20(sum_re[s]);
      est_wdata[40 * s + 20 +: 20] = saturate20(sum_im[s]);
    end
    est_wdata[160] = job.two_symbols & !job.hopping;
    est_wdata[164:161] = job.load_shift;
    est_wdata[176:165] = job.load_floor;
    est_wdata[181:177] = job.soft_shift;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      prior_ready <= 1'b0;
      prior_return <= 1'b0;
    end else begin
      prior_return <= prior_read && est_gnt;
      if (start) begin
        prior_ready <= 1'b0;
      end else if (prior_read && est_gnt) begin
        prior_ready <= 1'b1;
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
    operand_a[0] = imaginary ? job_d0_im[row] : job_d0_re[row];
    operand_b[0] = job_d0_re[column];
    operand_a[1] = imaginary ? job_d0_re[row] : job_d0_im[row];
    operand_b[1] = job_d0_im[column];
    operand_a[2] = imaginary ? job_d1_im[row] : job_d1_re[row];
    operand_b[2] = job_d1_re[column];
    operand_a[3] = imaginary ? job_d1_re[row] : job_d1_im[row];
    operand_b[3] = job_d1_im[column];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_tag.valid <= 1'b0;
    end else begin
      issue_tag.valid <= issue;
    end
    if (issue) begin
      issue_tag.quantity <= quantity;
      issue_tag.number <= number;
      issue_tag.merge <= job_merge;
      issue_tag.close <= !job_save;
      issue_tag.exponent <= saved_exponent[job.prb];
    end
  end

  // products in carry-save form, total four cycles after issue
  logic [59:0]        read_word;
  logic               read_return;
  logic               read_clk;
  logic signed [14:0] stored;
  logic               stored_clk;
  logic        [40:0] addend;
  logic signed [40:0] total;
  tag_t               product_tag;
  tag_t               carry_tag;
  tag_t               sum_tag;

  // merge addend
  // The stored field is taken in the stage after issue, so that read_word can take the next word
  // a cycle ahead of its first quantity with one buffer.
  pucch_icg stored_gate (
    .clk(clk),
    .enable(clock_enable & (rst | (issue_tag.valid && issue_tag.merge))),
    .test_enable(scan_en),
    .gated_clk(stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored <= signed'(read_word[15 * issue_tag.quantity[1:0] +: 15]);
  end

  always_ff @(posedge gated_clk) begin
    addend <= product_tag.merge ? 41'(41'(stored) <<< product_tag.exponent) : '0;
  end

  pucch_chest_products products (
    .clk(gated_clk),
    .free_clk(clk),
    .unit_enable(clock_enable),
    .rst(rst),
    .scan_en(scan_en),
    .load(issue),
    .a(operand_a),
    .b(operand_b),
    .subtract(quantity >= 4'd4 && quantity[0]),
    .addend(addend),
    .total(total)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_tag.valid <= 1'b0;
      carry_tag.valid <= 1'b0;
      sum_tag.valid <= 1'b0;
      read_return <= 1'b0;
    end else begin
      product_tag <= issue_tag;
      carry_tag <= product_tag;
      sum_tag <= carry_tag;
      read_return <= read_request & cov_gnt;
    end
  end

  pucch_icg read_gate (
    .clk(clk),
    .enable(clock_enable & (rst | read_return)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // the merge reads only the mantissas, so the exponent bits 63:60 are not held
  always_ff @(posedge read_clk) begin
    read_word <= cov_rdata[59:0];
  end

  // block exponent from the diagonal, which passes a four-deep shift register: in with
  // quantities 0 to 3, out to the normalizer after quantity 15
  logic signed [40:0] diagonal [4];
  logic [40:0]        diagonal_or;
  logic [4:0]         exponent_next;
  logic [4:0]         exponent;
  logic [40:0]        limit_next;
  logic [40:0]        limit;
  logic [2:0]         diagonal_count;
  logic               diagonal_active;
  logic               diagonal_clk;

  assign diagonal_or = diagonal[1] | diagonal[2] | diagonal[3] | total;

  // exponent and limit from the leading one
  // limit marks the bits at or above exponent + 15, which are those with bit b - 2 above the
  // leading one.
  logic [41:13] above;
  logic [40:13] leading;

  always_comb begin
    above[41] = 1'b0;
    for (int b = 13; b <= 40; b++) begin
      above[b] = |(diagonal_or >> b);
    end
    for (int b = 13; b <= 40; b++) begin
      leading[b] = above[b] & !above[b + 1];
    end
    for (int k = 0; k < 5; k++) begin
      logic [40:13] terms;
      for (int b = 13; b <= 40; b++) begin
        terms[b] = leading[b] & ((b - 12) >> k) % 2 == 1;
      end
      exponent_next[k] = |terms;
    end
    limit_next = '0;
    for (int b = 15; b <= 40; b++) begin
      limit_next[b] = !above[b - 2];
    end
  end

  pucch_icg diagonal_gate (
    .clk(clk),
    .enable(clock_enable & (rst | (sum_tag.valid && sum_tag.quantity < 4'd4) | (diagonal_count != 3'd0))),
    .test_enable(scan_en),
    .gated_clk(diagonal_clk)
  );

  always_ff @(posedge diagonal_clk) begin
    for (int k = 0; k < 3; k++) begin
      diagonal[k] <= diagonal[k + 1];
    end
    diagonal[3] <= total;
  end

  // exponent of the first symbol for the merge, copied a cycle later
  logic exponent_save;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      exponent_save <= 1'b0;
    end else begin
      exponent_save <= sum_tag.valid && sum_tag.quantity == 4'd3 && !sum_tag.close;
    end
    if (sum_tag.valid && sum_tag.quantity == 4'd3) begin
      exponent <= exponent_next;
      limit <= limit_next;
    end
    if (exponent_save) begin
      saved_exponent[job.prb] <= exponent;
    end
  end

  // normalization: the off-diagonal quantities as they come, then the diagonal once the
  // last quantity has passed, so one normalizer serves both
  logic [6:0]         diagonal_number;
  logic               diagonal_close;
  logic signed [40:0] normalize_value;
  field_tag_t         normalize_tag;
  logic [14:0]        mantissa;

  assign normalize_value = diagonal_active ? diagonal[0] : total;

  pucch_chest_normalize normalize (
    .clk(gated_clk),
    .value(normalize_value),
    .exponent(exponent),
    .limit(limit),
    .mantissa(mantissa)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diagonal_count <= '0;
      diagonal_active <= 1'b0;
      normalize_tag.valid <= 1'b0;
    end else begin
      if (sum_tag.valid && sum_tag.quantity == 4'd15) begin
        diagonal_count <= 3'd4;
      end else if (diagonal_count != 3'd0) begin
        diagonal_count <= diagonal_count - 3'd1;
      end
      diagonal_active <= (sum_tag.valid && sum_tag.quantity == 4'd15) || diagonal_count > 3'd1;
      normalize_tag.valid <= diagonal_count != 3'd0 || (sum_tag.valid && sum_tag.quantity >= 4'd4);
    end
    if (sum_tag.valid && sum_tag.quantity == 4'd15) begin
      diagonal_number <= sum_tag.number;
      diagonal_close <= sum_tag.close;
    end
    if (diagonal_count != 3'd0) begin
      normalize_tag.word <= 2'd0;
      normalize_tag.field <= 2'(3'd4 - diagonal_count);
      normalize_tag.number <= diagonal_number;
      normalize_tag.close <= diagonal_close;
    end else begin
      normalize_tag.word <= sum_tag.quantity[3:2];
      normalize_tag.field <= sum_tag.quantity[1:0];
      normalize_tag.number <= sum_tag.number;
      normalize_tag.close <= sum_tag.close;
    end
  end

  // entry words, each filled from the top by four mantissas in a row: words 1 to 3 first,
  // word 0 with the diagonal last
  logic [63:0] write_buffer [4];
  logic [6:0]  pending_number [4];
  logic        pending_close;
  logic [1:0]  write_word;
  logic        write_request;
  logic        word_done;

  assign word_done = normalize_tag.valid && normalize_tag.field == 2'd3;

  for (genvar w = 0; w < 4; w++) begin : words
    logic        word_clk;
    logic [63:0] buffer;

    assign write_buffer[w] = buffer;

    pucch_icg word_gate (
      .clk(clk),
      .enable(clock_enable & (rst | (normalize_tag.valid && normalize_tag.word == 2'(w)))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      buffer[59:0] <= {mantissa, buffer[59:15]};
      case (w)
        0: buffer[63:60] <= exponent[3:0];
        1: buffer[63:60] <= {3'b0, exponent[4]};
        default: buffer[63:60] <= '0;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_done) begin
      pending_number[normalize_tag.word] <= normalize_tag.number;
      if (normalize_tag.word == 2'd0) begin
        pending_close <= normalize_tag.close;
      end
    end
  end

  // covariance writes in the order the words complete, behind the reads
  always_comb begin
    write_word = 2'd0;
    for (int w = 3; w >= 1; w--) begin
      if (pending[w]) begin
        write_word = 2'(w);
      end
    end
  end

  // the read address: the merge entry in IDLE, else the current word or, ahead, the next one
  logic [6:0] read_number;
  logic [1:0] read_word_index;

  assign read_number = (issue_state == ISSUE_IDLE) ? merge_number : number;
  assign read_word_index = (issue_state == ISSUE_IDLE) ? 2'd0 : word + 2'(!opening);

  assign write_request = (pending != 4'd0) && !read_request;
  assign cov_req = read_request | write_request;
  assign cov_we = !read_request;
  assign cov_addr = read_request ? {read_number[4:0], read_word_index}
                                 : {pending_number[write_word][4:0], write_word};
  assign cov_wdata = write_buffer[write_word];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= '0;
      diagonal_wait <= 1'b0;
      hop_close <= 1'b0;
    end else begin
      hop_close <= write_request && cov_gnt && write_word == 2'd0 && pending_close;
      for (int w = 0; w < 4; w++) begin
        if (write_request && cov_gnt && write_word == 2'(w)) begin
          pending[w] <= 1'b0;
        end
      end
      if (word_done) begin
        pending[normalize_tag.word] <= 1'b1;
      end
      if (job_release) begin
        diagonal_wait <= 1'b1;
      end else if (word_done && normalize_tag.word == 2'd0) begin
        diagonal_wait <= 1'b0;
      end
    end
  end

  assign busy = (count != 3'd0) || lane_active || pair_tag.valid || least_tag.valid || job_valid
                || (issue_state != ISSUE_IDLE) || issue_tag.valid || product_tag.valid || carry_tag.valid
                || sum_tag.valid || (diagonal_count != 3'd0) || normalize_tag.valid || (pending != 4'd0)
                || diagonal_wait || hop_take || hop_close || read_return || prior_return;

endmodule
