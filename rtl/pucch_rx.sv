module pucch_rx #(
  parameter int MASKS_PER_CYCLE = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         rst;

  // ingress and configuration
  logic         ingress_activity;
  logic         regs_activity;
  logic         config_valid;
  logic         config_ready;
  logic [63:0]  config_data;
  logic         config_first;
  logic         config_last;
  logic         config_pending;
  logic         queue_empty;
  logic         queue_placeholder;
  logic [7:0]   queue_tag;
  logic [3:0]   queue_context;
  logic [3:0]   queue_prb_last;
  logic         queue_two_symbols;
  logic         queue_hopping;
  logic [3:0]   queue_k;
  logic [3:0]   queue_load_shift;
  logic [11:0]  queue_load_floor;
  logic [4:0]   queue_soft_shift;
  logic         queue_pop;
  logic         overflow_pending;
  logic         overflow_take;
  logic         ack_valid;
  logic         ack_ready;
  logic [7:0]   ack_tag;
  logic [7:0]   ack_status;
  logic [2:0]   ack_type;

  // slots and records
  logic         slot_large;
  logic         slot_free_small;
  logic         slot_free_large;
  logic [2:0]   slot_index;
  logic         slot_take;
  logic         entry_push;
  logic         entry_space;
  logic [7:0]   entry_tag;
  logic [7:0]   entry_status;
  logic [3:0]   entry_k;
  logic [4:0]   entry_prb_count;
  logic         entry_two_symbols;
  logic         entry_hopping;
  logic [2:0]   entry_slot;
  logic         entry_decoded;
  logic [3:0]   entry_context;
  logic         status_push;
  logic         status_space;
  logic         status_short;
  logic         status_long;
  logic         record_valid;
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
  logic         slot_release;

  // sequences
  logic         request_valid;
  logic         request_ready;
  logic [7:0]   request_slot;
  logic [3:0]   request_first_symbol;
  logic         request_two_symbols;
  logic         request_hopping;
  logic [8:0]   request_start_crb;
  logic [8:0]   request_second_crb;
  logic [4:0]   request_prb_count;
  logic [15:0]  request_dmrs_id;
  logic [15:0]  request_rnti;
  logic [9:0]   request_scrambling_id;
  logic         states_valid;
  logic [61:0]  states_dmrs0;
  logic [61:0]  states_dmrs1;
  logic [61:0]  states_scrambling0;
  logic [61:0]  states_scrambling1;
  logic [3:0]   dmrs_context;
  logic         dmrs_symbol;
  logic [61:0]  dmrs_state;
  logic [3:0]   scrambling_context;
  logic [61:0]  scrambling_state0;
  logic [61:0]  scrambling_state1;

  // pilots
  logic         pilot_valid;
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

  // prb-hop counters
  logic [6:0]   hop_next;
  logic         hop_space;
  logic         hop_take;
  logic         hop_close;
  logic [6:0]   hop_closed;
  logic         hop_read;
  logic         hop_solved;
  logic [6:0]   hop_solved_count;
  logic         hop_consumed;

  // rings
  logic         chest_cov_req;
  logic         chest_cov_we;
  logic [6:0]   chest_cov_addr;
  logic [63:0]  chest_cov_wdata;
  logic         chest_cov_gnt;
  logic         chol_cov_req;
  logic [6:0]   chol_cov_addr;
  logic         chol_cov_gnt;
  logic [63:0]  cov_rdata;
  logic         chest_est_req;
  logic         chest_est_we;
  logic [5:0]   chest_est_addr;
  logic [181:0] chest_est_wdata;
  logic         chest_est_gnt;
  logic         chol_est_req;
  logic         chol_est_we;
  logic [5:0]   chol_est_addr;
  logic [127:0] chol_est_wdata;
  logic         chol_est_gnt;
  logic         combine_est_req;
  logic [5:0]   combine_est_addr;
  logic         combine_est_gnt;
  logic [255:0] est_rdata;

  // re banks
  logic         write_valid;
  logic         hop_written;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         bank_req;
  logic [9:0]   bank_addr;
  logic         bank_gnt;
  logic [127:0] bank_rdata;

  // soft values and llrs
  logic         soft_valid;
  logic         soft_ready;
  logic [383:0] soft_values;
  logic [3:0]   soft_k;
  logic [7:0]   soft_tag;
  logic [7:0]   soft_status;
  logic         soft_decoded;
  logic         llr_valid;
  logic         llr_ready;
  logic [175:0] llr_values;
  logic [3:0]   llr_k;
  logic [7:0]   llr_tag;
  logic [7:0]   llr_status;
  logic         llr_decoded;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  pucch_rst_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  pucch_ingress ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .activity(ingress_activity),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_data(config_data),
    .config_first(config_first),
    .config_last(config_last),
    .config_pending(config_pending),
    .queue_empty(queue_empty),
    .queue_placeholder(queue_placeholder),
    .queue_tag(queue_tag),
    .queue_context(queue_context),
    .queue_prb_last(queue_prb_last),
    .queue_two_symbols(queue_two_symbols),
    .queue_hopping(queue_hopping),
    .queue_k(queue_k),
    .queue_load_shift(queue_load_shift),
    .queue_load_floor(queue_load_floor),
    .queue_soft_shift(queue_soft_shift),
    .queue_pop(queue_pop),
    .overflow_pending(overflow_pending),
    .overflow_take(overflow_take),
    .slot_large(slot_large),
    .slot_free_small(slot_free_small),
    .slot_free_large(slot_free_large),
    .slot_index(slot_index),
    .slot_take(slot_take),
    .entry_space(entry_space),
    .entry_push(entry_push),
    .entry_tag(entry_tag),
    .entry_status(entry_status),
    .entry_k(entry_k),
    .entry_prb_count(entry_prb_count),
    .entry_two_symbols(entry_two_symbols),
    .entry_hopping(entry_hopping),
    .entry_slot(entry_slot),
    .entry_decoded(entry_decoded),
    .entry_context(entry_context),
    .status_space(status_space),
    .status_push(status_push),
    .status_short(status_short),
    .status_long(status_long),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_sample(pilot_sample),
    .pilot_prb(pilot_prb),
    .pilot_index(pilot_index),
    .pilot_symbol(pilot_symbol),
    .pilot_first(pilot_first),
    .pilot_context(pilot_context),
    .pilot_prb_count(pilot_prb_count),
    .pilot_two_symbols(pilot_two_symbols),
    .pilot_hopping(pilot_hopping),
    .pilot_load_shift(pilot_load_shift),
    .pilot_load_floor(pilot_load_floor),
    .pilot_soft_shift(pilot_soft_shift),
    .write_valid(write_valid),
    .hop_written(hop_written),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  pucch_regs regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .activity_in(ingress_activity),
    .activity(regs_activity),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_data(config_data),
    .config_first(config_first),
    .config_last(config_last),
    .config_pending(config_pending),
    .queue_empty(queue_empty),
    .queue_placeholder(queue_placeholder),
    .queue_tag(queue_tag),
    .queue_context(queue_context),
    .queue_prb_last(queue_prb_last),
    .queue_two_symbols(queue_two_symbols),
    .queue_hopping(queue_hopping),
    .queue_k(queue_k),
    .queue_load_shift(queue_load_shift),
    .queue_load_floor(queue_load_floor),
    .queue_soft_shift(queue_soft_shift),
    .queue_pop(queue_pop),
    .overflow_pending(overflow_pending),
    .overflow_take(overflow_take),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_tag(ack_tag),
    .ack_status(ack_status),
    .ack_type(ack_type),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_slot(request_slot),
    .request_first_symbol(request_first_symbol),
    .request_two_symbols(request_two_symbols),
    .request_hopping(request_hopping),
    .request_start_crb(request_start_crb),
    .request_second_crb(request_second_crb),
    .request_prb_count(request_prb_count),
    .request_dmrs_id(request_dmrs_id),
    .request_rnti(request_rnti),
    .request_scrambling_id(request_scrambling_id),
    .states_valid(states_valid),
    .states_dmrs0(states_dmrs0),
    .states_dmrs1(states_dmrs1),
    .states_scrambling0(states_scrambling0),
    .states_scrambling1(states_scrambling1),
    .dmrs_context(dmrs_context),
    .dmrs_symbol(dmrs_symbol),
    .dmrs_state(dmrs_state),
    .scrambling_context(scrambling_context),
    .scrambling_state0(scrambling_state0),
    .scrambling_state1(scrambling_state1),
    .slot_release(slot_release)
  );

  pucch_seqgen seqgen (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_slot(request_slot),
    .request_first_symbol(request_first_symbol),
    .request_two_symbols(request_two_symbols),
    .request_hopping(request_hopping),
    .request_start_crb(request_start_crb),
    .request_second_crb(request_second_crb),
    .request_prb_count(request_prb_count),
    .request_dmrs_id(request_dmrs_id),
    .request_rnti(request_rnti),
    .request_scrambling_id(request_scrambling_id),
    .states_valid(states_valid),
    .dmrs_state0(states_dmrs0),
    .dmrs_state1(states_dmrs1),
    .scrambling_state0(states_scrambling0),
    .scrambling_state1(states_scrambling1)
  );

  pucch_sched sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .activity_in(ingress_activity),
    .slot_large(slot_large),
    .slot_free_small(slot_free_small),
    .slot_free_large(slot_free_large),
    .slot_index(slot_index),
    .slot_take(slot_take),
    .entry_push(entry_push),
    .entry_space(entry_space),
    .entry_tag(entry_tag),
    .entry_status(entry_status),
    .entry_k(entry_k),
    .entry_prb_count(entry_prb_count),
    .entry_two_symbols(entry_two_symbols),
    .entry_hopping(entry_hopping),
    .entry_slot(entry_slot),
    .entry_decoded(entry_decoded),
    .entry_context(entry_context),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_tag(record_tag),
    .record_status(record_status),
    .record_k(record_k),
    .record_prb_count(record_prb_count),
    .record_two_symbols(record_two_symbols),
    .record_hopping(record_hopping),
    .record_slot(record_slot),
    .record_decoded(record_decoded),
    .record_context(record_context),
    .slot_release(slot_release),
    .hop_next(hop_next),
    .hop_space(hop_space),
    .hop_take(hop_take),
    .hop_close(hop_close),
    .hop_closed(hop_closed),
    .hop_read(hop_read),
    .hop_solved(hop_solved),
    .hop_solved_count(hop_solved_count),
    .hop_consumed(hop_consumed),
    .chest_cov_req(chest_cov_req),
    .chest_cov_we(chest_cov_we),
    .chest_cov_addr(chest_cov_addr),
    .chest_cov_wdata(chest_cov_wdata),
    .chest_cov_gnt(chest_cov_gnt),
    .chol_cov_req(chol_cov_req),
    .chol_cov_addr(chol_cov_addr),
    .chol_cov_gnt(chol_cov_gnt),
    .cov_rdata(cov_rdata),
    .chest_est_req(chest_est_req),
    .chest_est_we(chest_est_we),
    .chest_est_addr(chest_est_addr),
    .chest_est_wdata(chest_est_wdata),
    .chest_est_gnt(chest_est_gnt),
    .chol_est_req(chol_est_req),
    .chol_est_we(chol_est_we),
    .chol_est_addr(chol_est_addr),
    .chol_est_wdata(chol_est_wdata),
    .chol_est_gnt(chol_est_gnt),
    .combine_est_req(combine_est_req),
    .combine_est_addr(combine_est_addr),
    .combine_est_gnt(combine_est_gnt),
    .est_rdata(est_rdata)
  );

  pucch_chest chest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_sample(pilot_sample),
    .pilot_prb(pilot_prb),
    .pilot_index(pilot_index),
    .pilot_symbol(pilot_symbol),
    .pilot_first(pilot_first),
    .pilot_context(pilot_context),
    .pilot_prb_count(pilot_prb_count),
    .pilot_two_symbols(pilot_two_symbols),
    .pilot_hopping(pilot_hopping),
    .pilot_load_shift(pilot_load_shift),
    .pilot_load_floor(pilot_load_floor),
    .pilot_soft_shift(pilot_soft_shift),
    .dmrs_context(dmrs_context),
    .dmrs_symbol(dmrs_symbol),
    .dmrs_state(dmrs_state),
    .hop_next(hop_next),
    .hop_space(hop_space),
    .hop_take(hop_take),
    .hop_close(hop_close),
    .cov_req(chest_cov_req),
    .cov_we(chest_cov_we),
    .cov_addr(chest_cov_addr),
    .cov_wdata(chest_cov_wdata),
    .cov_gnt(chest_cov_gnt),
    .cov_rdata(cov_rdata),
    .est_req(chest_est_req),
    .est_we(chest_est_we),
    .est_addr(chest_est_addr),
    .est_wdata(chest_est_wdata),
    .est_gnt(chest_est_gnt),
    .est_rdata(est_rdata)
  );

  pucch_chol chol (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hop_closed(hop_closed),
    .hop_read(hop_read),
    .hop_solved(hop_solved),
    .cov_req(chol_cov_req),
    .cov_addr(chol_cov_addr),
    .cov_gnt(chol_cov_gnt),
    .cov_rdata(cov_rdata),
    .est_req(chol_est_req),
    .est_we(chol_est_we),
    .est_addr(chol_est_addr),
    .est_wdata(chol_est_wdata),
    .est_gnt(chol_est_gnt),
    .est_rdata(est_rdata)
  );

  pucch_rebuf rebuf (
    .clk(clk),
    .rst(rst),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data),
    .bank_req(bank_req),
    .bank_addr(bank_addr),
    .bank_gnt(bank_gnt),
    .bank_rdata(bank_rdata)
  );

  pucch_combine combine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_tag(record_tag),
    .record_status(record_status),
    .record_k(record_k),
    .record_prb_count(record_prb_count),
    .record_two_symbols(record_two_symbols),
    .record_hopping(record_hopping),
    .record_slot(record_slot),
    .record_decoded(record_decoded),
    .record_context(record_context),
    .scrambling_context(scrambling_context),
    .scrambling_state0(scrambling_state0),
    .scrambling_state1(scrambling_state1),
    .hop_solved_count(hop_solved_count),
    .hop_written(hop_written),
    .hop_consumed(hop_consumed),
    .slot_release(slot_release),
    .bank_req(bank_req),
    .bank_addr(bank_addr),
    .bank_gnt(bank_gnt),
    .bank_rdata(bank_rdata),
    .est_req(combine_est_req),
    .est_addr(combine_est_addr),
    .est_gnt(combine_est_gnt),
    .est_rdata(est_rdata),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_values(soft_values),
    .soft_k(soft_k),
    .soft_tag(soft_tag),
    .soft_status(soft_status),
    .soft_decoded(soft_decoded)
  );

  pucch_search #(
    .MASKS_PER_CYCLE(MASKS_PER_CYCLE)
  ) search (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_values(soft_values),
    .soft_k(soft_k),
    .soft_tag(soft_tag),
    .soft_status(soft_status),
    .soft_decoded(soft_decoded),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_values(llr_values),
    .llr_k(llr_k),
    .llr_tag(llr_tag),
    .llr_status(llr_status),
    .llr_decoded(llr_decoded)
  );

  pucch_egress egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .activity_in(regs_activity),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_tag(ack_tag),
    .ack_status(ack_status),
    .ack_type(ack_type),
    .status_push(status_push),
    .status_space(status_space),
    .status_short(status_short),
    .status_long(status_long),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_values(llr_values),
    .llr_k(llr_k),
    .llr_tag(llr_tag),
    .llr_status(llr_status),
    .llr_decoded(llr_decoded),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

endmodule
