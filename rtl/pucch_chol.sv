module pucch_chol (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [6:0]   hop_closed,
  output logic         hop_read,
  output logic         hop_solved,
  output logic         cov_req,
  output logic [6:0]   cov_addr,
  input  logic         cov_gnt,
  input  logic [63:0]  cov_rdata,
  output logic         est_req,
  output logic         est_we,
  output logic [5:0]   est_addr,
  output logic [127:0] est_wdata,
  input  logic         est_gnt,
  input  logic [255:0] est_rdata
);

  localparam int PERIOD = 24;
  localparam int AGES = 3;
  localparam int WORDS = 10;
  localparam int RHS = 6;
  localparam int LAST = AGES - 1;

  logic               enable;
  logic               gated_clk;

  logic               load_busy;
  logic               staged;
  logic               staged_next;
  logic               read_request;
  logic [5:0]         read_addr;
  logic               read_gnt;
  logic [95:0]        staged_diagonal;
  logic [179:0]       staged_off_diagonal;
  logic [127:0]       staged_channel;
  logic [4:0]         staged_exponent;
  logic               staged_four_pairs;
  logic [4:0]         staged_soft_shift;

  logic [4:0]         slot;
  logic [4:0]         slot_next;
  logic               last_slot;
  logic               load;
  logic               load_word [WORDS];
  logic               load_diagonal [4];
  logic               running;
  logic               boundary;
  logic [AGES-1:0]    valid;
  logic [AGES-1:0]    valid_next;
  logic [AGES-1:0]    write_valid;
  logic               running_next;
  logic               boundary_next;

  logic [3*WORDS-1:0] scale_fetch;
  logic [11:0]        scale_table_fetch;
  logic [3*WORDS-1:0] scale_write;
  logic [17:0]        update_x_fetch;
  logic [3*WORDS-1:0] update_y_fetch;
  logic [11:0]        update_acc_fetch_diagonal;
  logic [3*WORDS-1:0] update_acc_fetch_word;
  logic [11:0]        update_write_diagonal;
  logic [3*WORDS-1:0] update_write_word;
  logic [11:0]        rsqrt_write;
  logic               scale_x_from_update;
  logic               scale_t_from_rsqrt;
  logic               scale_narrow;
  logic               weight_gather;
  logic               weight_first;
  logic               update_x_from_scale;
  logic               update_y_from_scale;
  logic               update_conj;
  logic               update_acc_from_update;
  logic               rsqrt_staged;
  logic               finish;

  logic [23:0]        diagonal [AGES][4];
  logic signed [23:0] word_re [AGES][WORDS];
  logic signed [23:0] word_im [AGES][WORDS];
  logic [4:0]         exponent [AGES];
  logic [AGES-1:0]    four_pairs;
  logic [4:0]         soft_shift [AGES];

  logic signed [23:0] scale_selected_re;
  logic signed [23:0] scale_selected_im;
  logic [19:0]        scale_selected_table;
  logic signed [16:0] update_selected_x_re;
  logic signed [16:0] update_selected_x_im;
  logic signed [23:0] update_selected_y_re;
  logic signed [23:0] update_selected_y_im;
  logic signed [23:0] update_selected_acc_re;
  logic signed [23:0] update_selected_acc_im;

  logic signed [23:0] scale_chosen_re;
  logic signed [23:0] scale_chosen_im;
  logic [1:0]         scale_fine_next;
  logic signed [26:0] scale_value_re;
  logic signed [26:0] scale_value_im;
  logic [15:0]        scale_table_next;
  logic [8:0]         scale_one_next;
  logic [8:0]         scale_two_next;
  logic [8:0]         scale_negative_next;
  logic [8:0]         scale_one;
  logic [8:0]         scale_two;
  logic [8:0]         scale_negative;
  logic [1:0]         scale_coarse;
  logic signed [23:0] scale_re;
  logic signed [23:0] scale_im;
  logic [8:0]         fetched_one_re;
  logic [8:0]         fetched_two_re;
  logic [8:0]         fetched_negative_re;
  logic [8:0]         fetched_one_im;
  logic [8:0]         fetched_two_im;
  logic [8:0]         fetched_negative_im;
  logic [8:0]         scale_one_re;
  logic [8:0]         scale_two_re;
  logic [8:0]         scale_negative_re;
  logic [8:0]         scale_one_im;
  logic [8:0]         scale_two_im;
  logic [8:0]         scale_negative_im;
  logic [8:0]         update_one_re_next;
  logic [8:0]         update_two_re_next;
  logic [8:0]         update_negative_re_next;
  logic [8:0]         update_one_im_next;
  logic [8:0]         update_two_im_next;
  logic [8:0]         update_negative_im_next;
  logic [8:0]         update_one_re;
  logic [8:0]         update_two_re;
  logic [8:0]         update_negative_re;
  logic [8:0]         update_one_im;
  logic [8:0]         update_two_im;
  logic [8:0]         update_negative_im;
  logic [8:0]         update_one_re_b;
  logic [8:0]         update_two_re_b;
  logic [8:0]         update_negative_re_b;
  logic [8:0]         update_one_im_b;
  logic [8:0]         update_two_im_b;
  logic [8:0]         update_negative_im_b;
  logic signed [23:0] update_y_re;
  logic signed [23:0] update_y_im;
  logic signed [23:0] update_acc_re;
  logic signed [23:0] update_acc_im;
  logic signed [23:0] update_re;
  logic signed [23:0] update_im;
  logic [23:0]        rsqrt_value;
  logic [15:0]        rsqrt_table;
  logic [1:0]         rsqrt_coarse;
  logic [1:0]         rsqrt_fine;

  logic [22:0]        weight_magnitude;
  logic               gather;
  logic               gather_first;
  logic [22:0]        weight_bits;
  logic [3:0]         weight_exponent;
  logic [10:0]        weight_shift;
  logic [127:0]       output_buffer;
  logic               output_full;
  logic               store_request;
  logic               store_granted;
  logic               stored;
  logic [6:0]         solved_count;

  // clock gate
  always_ff @(posedge clk) begin
    enable <= rst || load_busy || running || output_full || hop_solved || slot != 5'd0;
  end

  pucch_icg clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // covariance and estimate reads
  pucch_chol_load loader (
    .clk(gated_clk),
    .rst(rst),
    .enable(enable),
    .hop_closed(hop_closed),
    .take(load),
    .staged(staged),
    .staged_next(staged_next),
    .busy(load_busy),
    .hop_read(hop_read),
    .cov_req(cov_req),
    .cov_addr(cov_addr),
    .cov_gnt(cov_gnt),
    .cov_rdata(cov_rdata),
    .est_req(read_request),
    .est_addr(read_addr),
    .est_gnt(read_gnt),
    .est_rdata(est_rdata),
    .diagonal(staged_diagonal),
    .off_diagonal(staged_off_diagonal),
    .channel(staged_channel),
    .exponent(staged_exponent),
    .four_pairs(staged_four_pairs),
    .soft_shift(staged_soft_shift)
  );

  // a problem is loaded in the first cycle of a 24-cycle frame and moves one age on at the end
  // of each frame
  always_comb begin
    if (rst) begin
      slot_next = 5'd0;
    end else if (load || (running && !last_slot)) begin
      slot_next = slot + 5'd1;
    end else begin
      slot_next = 5'd0;
    end
  end

  always_comb begin
    valid_next = valid;
    if (boundary) begin
      valid_next = {valid[AGES-2:0], 1'b0};
    end
    if (load) begin
      valid_next[0] = 1'b1;
    end
    if (finish) begin
      valid_next[LAST] = 1'b0;
    end
    if (rst) begin
      valid_next = '0;
    end
  end

  assign running_next = |valid_next;
  assign boundary_next = running_next && slot_next == 5'(PERIOD - 1);

  // The frame state selects every word register, so it comes straight from flops. The load flag
  // has a copy for each word and diagonal entry, which synthesis is told to keep, because a single
  // flop drove about 700 loads and missed placed timing.
  always_ff @(posedge gated_clk) begin
    slot <= slot_next;
    load <= staged_next && slot_next == 5'd0;
    for (int k = 0; k < WORDS; k++) begin
      load_word[k] <= staged_next && slot_next == 5'd0;
    end
    for (int j = 0; j < 4; j++) begin
      load_diagonal[j] <= staged_next && slot_next == 5'd0;
    end
    valid <= valid_next;
    running <= running_next;
    boundary <= boundary_next;
    write_valid <= boundary_next ? {valid_next[AGES-2:0], 1'b0} : valid_next;
  end

  // controls of the coming slot, registered
  pucch_chol_schedule schedule (
    .clk(gated_clk),
    .slot(slot_next),
    .scale_fetch(scale_fetch),
    .scale_table_fetch(scale_table_fetch),
    .scale_write(scale_write),
    .update_x_fetch(update_x_fetch),
    .update_y_fetch(update_y_fetch),
    .update_acc_fetch_diagonal(update_acc_fetch_diagonal),
    .update_acc_fetch_word(update_acc_fetch_word),
    .update_write_diagonal(update_write_diagonal),
    .update_write_word(update_write_word),
    .rsqrt_write(rsqrt_write),
    .scale_x_from_update(scale_x_from_update),
    .scale_t_from_rsqrt(scale_t_from_rsqrt),
    .scale_narrow(scale_narrow),
    .weight_gather(weight_gather),
    .weight_first(weight_first),
    .update_x_from_scale(update_x_from_scale),
    .update_y_from_scale(update_y_from_scale),
    .update_conj(update_conj),
    .update_acc_from_update(update_acc_from_update),
    .rsqrt_staged(rsqrt_staged),
    .finish(finish),
    .last_slot(last_slot)
  );

  // operand selection from the problem registers
  always_comb begin
    scale_selected_re = '0;
    scale_selected_im = '0;
    scale_selected_table = '0;
    update_selected_x_re = '0;
    update_selected_x_im = '0;
    update_selected_y_re = '0;
    update_selected_y_im = '0;
    update_selected_acc_re = '0;
    update_selected_acc_im = '0;
    for (int a = 0; a < AGES; a++) begin
      for (int k = 0; k < WORDS; k++) begin
        if (scale_fetch[WORDS * a + k]) begin
          scale_selected_re |= word_re[a][k];
          scale_selected_im |= word_im[a][k];
        end
        if (update_y_fetch[WORDS * a + k]) begin
          update_selected_y_re |= word_re[a][k];
          update_selected_y_im |= word_im[a][k];
        end
        if (update_acc_fetch_word[WORDS * a + k]) begin
          update_selected_acc_re |= word_re[a][k];
          update_selected_acc_im |= word_im[a][k];
        end
      end
      for (int p = 0; p < RHS; p++) begin
        if (update_x_fetch[RHS * a + p]) begin
          update_selected_x_re |= word_re[a][p][16:0];
          update_selected_x_im |= word_im[a][p][16:0];
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (scale_table_fetch[4 * a + j]) begin
          scale_selected_table |= diagonal[a][j][19:0];
        end
        if (update_acc_fetch_diagonal[4 * a + j]) begin
          update_selected_acc_re |= diagonal[a][j];
        end
      end
    end
  end

  // Operands come from the registers or straight from the unit that produces them in this cycle,
  // and multipliers are registered as booth digits. A multiplier taken from the scale unit is
  // always a column of L, a narrow result, whose digits the scale unit codes itself.
  assign scale_table_next = scale_t_from_rsqrt ? rsqrt_table : scale_selected_table[15:0];

  pucch_chol_booth table_digits (
    .value({1'b0, scale_table_next}),
    .one(scale_one_next),
    .two(scale_two_next),
    .negative(scale_negative_next)
  );

  pucch_chol_booth x_re_digits (
    .value(update_selected_x_re),
    .one(fetched_one_re),
    .two(fetched_two_re),
    .negative(fetched_negative_re)
  );

  pucch_chol_booth x_im_digits (
    .value(update_selected_x_im),
    .one(fetched_one_im),
    .two(fetched_two_im),
    .negative(fetched_negative_im)
  );

  assign update_one_re_next = update_x_from_scale ? scale_one_re : fetched_one_re;
  assign update_two_re_next = update_x_from_scale ? scale_two_re : fetched_two_re;
  assign update_negative_re_next = update_x_from_scale ? scale_negative_re : fetched_negative_re;
  assign update_one_im_next = update_x_from_scale ? scale_one_im : fetched_one_im;
  assign update_two_im_next = update_x_from_scale ? scale_two_im : fetched_two_im;
  assign update_negative_im_next = update_x_from_scale ? scale_negative_im : fetched_negative_im;

  // the value is shifted by the fine part of the column shift on its way in
  assign scale_chosen_re = scale_x_from_update ? update_re : scale_selected_re;
  assign scale_chosen_im = scale_x_from_update ? update_im : scale_selected_im;

  assign scale_fine_next = scale_t_from_rsqrt ? rsqrt_fine : scale_selected_table[17:16];

  always_ff @(posedge gated_clk) begin
    scale_value_re <= 27'(scale_chosen_re) <<< scale_fine_next;
    scale_value_im <= 27'(scale_chosen_im) <<< scale_fine_next;
    scale_coarse <= scale_t_from_rsqrt ? rsqrt_coarse : scale_selected_table[19:18];
    scale_one <= scale_one_next;
    scale_two <= scale_two_next;
    scale_negative <= scale_negative_next;
    update_one_re <= update_one_re_next;
    update_two_re <= update_two_re_next;
    update_negative_re <= update_negative_re_next;
    update_one_im <= update_one_im_next;
    update_two_im <= update_two_im_next;
    update_negative_im <= update_negative_im_next;
    update_one_re_b <= update_one_re_next;
    update_two_re_b <= update_two_re_next;
    update_negative_re_b <= update_negative_re_next;
    update_one_im_b <= update_one_im_next;
    update_two_im_b <= update_two_im_next;
    update_negative_im_b <= update_negative_im_next;
    if (update_y_from_scale) begin
      update_y_re <= scale_re;
      update_y_im <= scale_im;
    end else begin
      update_y_re <= update_selected_y_re;
      update_y_im <= update_selected_y_im;
    end
    if (update_acc_from_update) begin
      update_acc_re <= update_re;
      update_acc_im <= update_im;
    end else begin
      update_acc_re <= update_selected_acc_re;
      update_acc_im <= update_selected_acc_im;
    end
  end

  // units
  pucch_chol_scale scale_unit (
    .clk(gated_clk),
    .value_re(scale_value_re),
    .value_im(scale_value_im),
    .one(scale_one),
    .two(scale_two),
    .negative(scale_negative),
    .coarse(scale_coarse),
    .narrow(scale_narrow),
    .result_re(scale_re),
    .result_im(scale_im),
    .narrow_one_re(scale_one_re),
    .narrow_two_re(scale_two_re),
    .narrow_negative_re(scale_negative_re),
    .narrow_one_im(scale_one_im),
    .narrow_two_im(scale_two_im),
    .narrow_negative_im(scale_negative_im)
  );

  pucch_chol_update update_unit (
    .clk(gated_clk),
    .one_re(update_one_re),
    .two_re(update_two_re),
    .negative_re(update_negative_re),
    .one_im(update_one_im),
    .two_im(update_two_im),
    .negative_im(update_negative_im),
    .one_re_b(update_one_re_b),
    .two_re_b(update_two_re_b),
    .negative_re_b(update_negative_re_b),
    .one_im_b(update_one_im_b),
    .two_im_b(update_two_im_b),
    .negative_im_b(update_negative_im_b),
    .conj(update_conj),
    .y_re(update_y_re),
    .y_im(update_y_im),
    .acc_re(update_acc_re),
    .acc_im(update_acc_im),
    .result_re(update_re),
    .result_im(update_im)
  );

  // the first pivot comes from the staged problem in its load cycle, the others from the update unit
  always_ff @(posedge gated_clk) begin
    rsqrt_value <= rsqrt_staged ? staged_diagonal[23:0] : update_re;
  end

  pucch_chol_rsqrt rsqrt_unit (
    .clk(gated_clk),
    .value(rsqrt_value),
    .table_value(rsqrt_table),
    .coarse(rsqrt_coarse),
    .fine(rsqrt_fine)
  );

  // a unit result arrives late, so it lands through a single and-or level
  for (genvar a = 0; a < AGES; a++) begin : ages
    for (genvar k = 0; k < WORDS; k++) begin : words
      localparam int BITS = word_bits(a, k);

      if (BITS > 0) begin : stored
        logic signed [BITS-1:0] re;
        logic signed [BITS-1:0] im;

        always_ff @(posedge gated_clk) begin
          re <= BITS'(merge(scale_write[WORDS * a + k] && write_valid[a], scale_re,
                            update_write_word[WORDS * a + k] && write_valid[a], update_re, early_re(a, k)));
          im <= BITS'(merge(scale_write[WORDS * a + k] && write_valid[a], scale_im,
                            update_write_word[WORDS * a + k] && write_valid[a], update_im, early_im(a, k)));
        end

        assign word_re[a][k] = 24'(re);
        assign word_im[a][k] = 24'(im);
      end else begin : unused
        assign word_re[a][k] = '0;
        assign word_im[a][k] = '0;
      end
    end

    for (genvar j = 0; j < 4; j++) begin : pivots
      localparam int BITS = diagonal_bits(a, j);

      if (BITS > 0) begin : stored
        logic [BITS-1:0] value;

        always_ff @(posedge gated_clk) begin
          value <= BITS'(merge(rsqrt_write[4 * a + j] && write_valid[a], {4'd0, rsqrt_coarse, rsqrt_fine, rsqrt_table},
                               update_write_diagonal[4 * a + j] && write_valid[a], update_re, early_diagonal(a, j)));
        end

        assign diagonal[a][j] = 24'(value);
      end else begin : unused
        assign diagonal[a][j] = '0;
      end
    end
  end

  // the rest of a problem moves along with it
  always_ff @(posedge gated_clk) begin
    if (load) begin
      exponent[0] <= staged_exponent;
      four_pairs[0] <= staged_four_pairs;
      soft_shift[0] <= staged_soft_shift;
    end
    for (int a = 1; a < AGES; a++) begin
      if (boundary) begin
        exponent[a] <= exponent[a - 1];
        four_pairs[a] <= four_pairs[a - 1];
        soft_shift[a] <= soft_shift[a - 1];
      end
    end
  end

  // Weight exponent over W3 to W0. The magnitude bits of a scale result are gathered a cycle
  // after it appears, and the exponent is also kept one-hot for the normalization.
  always_ff @(posedge gated_clk) begin
    weight_magnitude <= magnitude(scale_re) | magnitude(scale_im);
    gather <= weight_gather;
    gather_first <= weight_first;
    if (gather) begin
      weight_bits <= (gather_first ? 23'd0 : weight_bits) | weight_magnitude;
    end
    weight_exponent <= exponent_of(weight_bits);
    weight_shift <= 11'd1 << exponent_of(weight_bits);
  end

  // weights and combine shift into the output buffer
  always_ff @(posedge gated_clk) begin
    if (finish && valid[LAST]) begin
      for (int i = 0; i < 4; i++) begin
        output_buffer[30 * i +: 15] <= normalize(word_re[LAST][RHS + i], weight_shift);
        output_buffer[30 * i + 15 +: 15] <= normalize(word_im[LAST][RHS + i], weight_shift);
      end
      output_buffer[127:120] <= 8'({3'd0, exponent[LAST]}) - 8'({4'd0, weight_exponent}) + 8'($signed(soft_shift[LAST])) - (four_pairs[LAST] ? 8'd2 : 8'd1);
    end
  end

  // Estimate ring write ahead of the next read. The grant arrives late, so it is registered before
  // the counters see it. No write is asked for in the cycle after a grant, which still shows the
  // buffer full, or in a cycle that refills the buffer. The macro has no write mask, so the
  // write fills bits 255:128 of the entry, which no unit reads afterwards, with zeros.
  assign store_request = output_full && !stored && !(finish && valid[LAST]) && enable && !rst;
  assign store_granted = store_request && est_gnt;
  assign est_req = store_request || read_request;
  assign est_we = store_request;
  assign est_addr = store_request ? solved_count[5:0] : read_addr;
  assign est_wdata = output_buffer;
  assign read_gnt = est_gnt && !store_request;

  // nothing holds the frames, so the write must be granted before the next problem finishes.
  // Channel estimation takes at most two estimate accesses in 24 cycles, which leaves ample time
  always_ff @(posedge gated_clk) begin
    if (!rst && finish && valid[LAST]) begin
      assert (!output_full || stored) else $error("weights of a PRB-hop overwritten before their write");
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stored <= 1'b0;
      output_full <= 1'b0;
      solved_count <= 7'd0;
      hop_solved <= 1'b0;
    end else begin
      stored <= store_granted;
      hop_solved <= stored;
      if (stored) begin
        solved_count <= solved_count + 7'd1;
      end
      if (finish && valid[LAST]) begin
        output_full <= 1'b1;
      end else if (stored) begin
        output_full <= 1'b0;
      end
    end
  end

  // Bits of a problem register that the schedule reads at its age, so these widths must change
  // with the schedule. From age 1 on, the words left of the right-hand side are columns of L, read
  // only as 17-bit multipliers, and a pivot slot that holds a table entry is read only in its low
  // 20 bits. A width of zero marks a register that is not read again.
  function automatic int word_bits(input int a, input int k);
    if (a == 0 || k >= RHS) begin
      return 24;
    end
    if (a == LAST && (k == 2 || k == 4 || k == 5)) begin
      return 0;
    end
    return 17;
  endfunction

  function automatic int diagonal_bits(input int a, input int j);
    if (a == LAST && j >= 2) begin
      return 0;
    end
    if (j == 3 || (a == 0 && j > 0)) begin
      return 24;
    end
    return 20;
  endfunction

  // working matrix and right-hand side of a staged problem
  function automatic logic [23:0] load_re(input int k);
    if (k < RHS) begin
      return {staged_off_diagonal[30 * k + 14], staged_off_diagonal[30 * k +: 15], 8'd0};
    end
    return {staged_channel[32 * (k - RHS) +: 16], 8'd0};
  endfunction

  function automatic logic [23:0] load_im(input int k);
    if (k < RHS) begin
      return {staged_off_diagonal[30 * k + 29], staged_off_diagonal[30 * k + 15 +: 15], 8'd0};
    end
    return {staged_channel[32 * (k - RHS) + 16 +: 16], 8'd0};
  endfunction

  function automatic logic [23:0] merge(input logic first_hit, input logic [23:0] first,
                                       input logic second_hit, input logic [23:0] second, input logic [23:0] other);
    return ({24{first_hit}} & first) | ({24{second_hit}} & second) | ({24{!first_hit && !second_hit}} & other);
  endfunction

  // value of a register when no unit writes it: loaded, moved along or kept
  function automatic logic [23:0] early_re(input int a, input int k);
    if (a == 0) begin
      return load_word[k] ? load_re(k) : word_re[0][k];
    end
    return boundary ? word_re[a - 1][k] : word_re[a][k];
  endfunction

  function automatic logic [23:0] early_im(input int a, input int k);
    if (a == 0) begin
      return load_word[k] ? load_im(k) : word_im[0][k];
    end
    return boundary ? word_im[a - 1][k] : word_im[a][k];
  endfunction

  function automatic logic [23:0] early_diagonal(input int a, input int j);
    if (a == 0) begin
      return load_diagonal[j] ? staged_diagonal[24 * j +: 24] : diagonal[0][j];
    end
    return boundary ? diagonal[a - 1][j] : diagonal[a][j];
  endfunction

  function automatic logic [22:0] magnitude(input logic signed [23:0] value);
    return value[22:0] ^ {23{value[23]}};
  endfunction

  // smallest e with every part of w shifted right by e inside 14 bits
  function automatic logic [3:0] exponent_of(input logic [22:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int e = 1; e <= 10; e++) begin
      if (|(bits >> (12 + e))) begin
        result = 4'(e);
      end
    end
    return result;
  endfunction

  // the exponent leaves every part below 2^13 before rounding, so the mantissa never saturates
  function automatic logic [14:0] normalize(input logic signed [23:0] value, input logic [10:0] shift);
    logic [15:0] halved;
    logic [15:0] rounded;
    halved = '0;
    for (int e = 0; e <= 10; e++) begin
      if (shift[e]) begin
        halved |= 16'($signed({value, 1'b0}) >>> e);
      end
    end
    rounded = halved + 16'd1;
    return rounded[15:1];
  endfunction

endmodule
