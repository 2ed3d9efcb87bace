module pfb
  import pfb_pkg::*;
#(
  parameter int DESC_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk,
  input  logic aresetn,

  input  logic tlp_valid,
  input  logic [511:0] tlp_data,
  input  logic tlp_sop,
  input  logic tlp_eop,
  // the header alone gives the length
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] tlp_end_dw,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] tlp_hdr_dw,
  output logic tlp_ready,
  output logic [5:0] tlp_room,

  output logic [511:0] fdi_lp_data,
  output logic fdi_lp_valid,
  output logic fdi_lp_irdy,
  output logic fdi_lp_stallack,
  output logic fdi_lp_linkerror,
  input  logic fdi_pl_trdy,
  input  logic fdi_pl_stallreq,
  input  logic [3:0] fdi_pl_state_sts,

  input  logic crd_valid,
  input  logic crd_vc,
  input  logic [7:0] crd_ph,
  input  logic [7:0] crd_nph,
  input  logic [7:0] crd_cplh,
  input  logic [11:0] crd_data,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset synchronizers
  logic rst_sync_n;
  logic arst_sync_n;

  pfb_reset_sync u_rst_sync_clk (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  pfb_reset_sync u_rst_sync_aclk (
    .clk(aclk),
    .rst_n_in(aresetn),
    .rst_sync_n(arst_sync_n)
  );

  // core reset and its copies at the west and east pins
  logic rst_delay_n;
  logic rst_core_n;
  logic west_open;
  logic east_open;

  // reset of the next cycle, for the unit gate flags
  always_ff @(posedge clk) begin
    rst_delay_n <= rst_sync_n;
  end

  // keep: the pin copies equal rst_core_n in every cycle, and synthesis would otherwise merge them into one flop
  (* keep *)
  always_ff @(posedge clk) begin
    rst_core_n <= rst_delay_n;
    west_open <= rst_delay_n;
    east_open <= rst_delay_n;
  end

  // configuration
  logic [1:0] cfg_mps;
  logic cfg_rcb;
  logic cfg_merge_en;
  logic [7:0] cfg_tc_vc_map;
  logic cfg_pending;
  logic cfg_apply;
  logic [15:0] cfg_vc_weight;
  logic [3:0] cfg_loss_limit;
  logic [23:0] cfg_crd_limit_hdr0;
  logic [11:0] cfg_crd_limit_data0;
  logic [23:0] cfg_crd_limit_hdr1;
  logic [11:0] cfg_crd_limit_data1;

  // link state
  logic link_sending;
  logic link_enter;
  logic link_enter_next;
  logic credits_kept;
  logic flush;
  logic out_taken;
  logic out_short;
  logic [1:0] out_extra;
  logic out_empty;
  logic flush_next;

  // ingress
  logic [511:0] wr_data_vc0;
  logic [511:0] wr_data_vc1;
  logic [6:0] wr_addr_vc0;
  logic [6:0] wr_addr_vc1;
  logic [5:0] wr_valid;
  logic [5:0] wr_ready;
  logic [5:0] write_coming;
  logic [5:0] desc_push;
  desc_t desc_in;
  logic [1:0][DESC_DEPTH-1:0] p_entry_valid;
  logic [1:0][DESC_DEPTH-1:0][15:0] p_entry_src;
  logic release_coming;
  logic [5:0] release_valid;
  logic [6:0] release_beats;
  logic grant_coming;
  grant_t grant;
  logic [6:0] grant_beats;
  logic [3:0] grant_end_dw;
  logic grant_single;
  logic [5:0] grant_onehot;
  logic [5:0] grant_pop;
  logic [5:0] grant_pop_two;
  logic ingress_idle;
  logic ev_tlp_in;
  logic [3:0] ev_error;

  pfb_ingress #(
    .DESC_DEPTH(DESC_DEPTH)
  ) u_ingress (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .west_open(west_open),
    .tlp_valid(tlp_valid),
    .tlp_data(tlp_data),
    .tlp_sop(tlp_sop),
    .tlp_eop(tlp_eop),
    .tlp_hdr_dw(tlp_hdr_dw),
    .tlp_ready(tlp_ready),
    .tlp_room(tlp_room),
    .cfg_tc_vc_map(cfg_tc_vc_map),
    .cfg_mps(cfg_mps),
    .cfg_rcb(cfg_rcb),
    .cfg_merge_en(cfg_merge_en),
    .cfg_pending(cfg_pending),
    .cfg_apply(cfg_apply),
    .wr_data_vc0(wr_data_vc0),
    .wr_data_vc1(wr_data_vc1),
    .wr_addr_vc0(wr_addr_vc0),
    .wr_addr_vc1(wr_addr_vc1),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .write_coming(write_coming),
    .desc_push(desc_push),
    .desc_in(desc_in),
    .p_entry_valid(p_entry_valid),
    .p_entry_src(p_entry_src),
    .release_coming(release_coming),
    .release_valid(release_valid),
    .release_beats(release_beats),
    .grant(grant),
    .grant_coming(grant_coming),
    .ingress_idle(ingress_idle),
    .ev_tlp_in(ev_tlp_in),
    .ev_error(ev_error)
  );

  // queues: north VC0, south VC1
  logic [5:0] avail;
  logic [5:0][511:0] rd_data;
  logic [5:0] active;
  logic [5:0] own_next;
  logic go;
  logic adv;
  logic copy;
  logic keep;
  logic [5:0][7:0] head_ptr;
  logic [5:0][7:0] write_ptr;

  pfb_queue #(
    .NUM_BANKS(2)
  ) u_q_p0 (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .write_coming(write_coming[Q_P0]),
    .wr_valid(wr_valid[Q_P0]),
    .wr_addr(wr_addr_vc0),
    .wr_data(wr_data_vc0),
    .wr_ready(wr_ready[Q_P0]),
    .active(active[Q_P0]),
    .own_next(own_next[Q_P0]),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .rd_data(rd_data[Q_P0]),
    .avail(avail[Q_P0]),
    .head_ptr(head_ptr[Q_P0]),
    .write_ptr(write_ptr[Q_P0])
  );

  pfb_queue #(
    .NUM_BANKS(1)
  ) u_q_np0 (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .write_coming(write_coming[Q_NP0]),
    .wr_valid(wr_valid[Q_NP0]),
    .wr_addr(wr_addr_vc0[5:0]),
    .wr_data(wr_data_vc0),
    .wr_ready(wr_ready[Q_NP0]),
    .active(active[Q_NP0]),
    .own_next(own_next[Q_NP0]),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .rd_data(rd_data[Q_NP0]),
    .avail(avail[Q_NP0]),
    .head_ptr(head_ptr[Q_NP0]),
    .write_ptr(write_ptr[Q_NP0])
  );

  pfb_queue #(
    .NUM_BANKS(2)
  ) u_q_cpl0 (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .write_coming(write_coming[Q_CPL0]),
    .wr_valid(wr_valid[Q_CPL0]),
    .wr_addr(wr_addr_vc0),
    .wr_data(wr_data_vc0),
    .wr_ready(wr_ready[Q_CPL0]),
    .active(active[Q_CPL0]),
    .own_next(own_next[Q_CPL0]),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .rd_data(rd_data[Q_CPL0]),
    .avail(avail[Q_CPL0]),
    .head_ptr(head_ptr[Q_CPL0]),
    .write_ptr(write_ptr[Q_CPL0])
  );

  pfb_queue #(
    .NUM_BANKS(2)
  ) u_q_p1 (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .write_coming(write_coming[Q_P1]),
    .wr_valid(wr_valid[Q_P1]),
    .wr_addr(wr_addr_vc1),
    .wr_data(wr_data_vc1),
    .wr_ready(wr_ready[Q_P1]),
    .active(active[Q_P1]),
    .own_next(own_next[Q_P1]),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .rd_data(rd_data[Q_P1]),
    .avail(avail[Q_P1]),
    .head_ptr(head_ptr[Q_P1]),
    .write_ptr(write_ptr[Q_P1])
  );

  pfb_queue #(
    .NUM_BANKS(1)
  ) u_q_np1 (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .write_coming(write_coming[Q_NP1]),
    .wr_valid(wr_valid[Q_NP1]),
    .wr_addr(wr_addr_vc1[5:0]),
    .wr_data(wr_data_vc1),
    .wr_ready(wr_ready[Q_NP1]),
    .active(active[Q_NP1]),
    .own_next(own_next[Q_NP1]),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .rd_data(rd_data[Q_NP1]),
    .avail(avail[Q_NP1]),
    .head_ptr(head_ptr[Q_NP1]),
    .write_ptr(write_ptr[Q_NP1])
  );

  pfb_queue #(
    .NUM_BANKS(2)
  ) u_q_cpl1 (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .write_coming(write_coming[Q_CPL1]),
    .wr_valid(wr_valid[Q_CPL1]),
    .wr_addr(wr_addr_vc1),
    .wr_data(wr_data_vc1),
    .wr_ready(wr_ready[Q_CPL1]),
    .active(active[Q_CPL1]),
    .own_next(own_next[Q_CPL1]),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .rd_data(rd_data[Q_CPL1]),
    .avail(avail[Q_CPL1]),
    .head_ptr(head_ptr[Q_CPL1]),
    .write_ptr(write_ptr[Q_CPL1])
  );

  // descriptor FIFOs
  logic [5:0] head_valid;
  logic [5:0] head_ready;
  desc_t [5:0] head;
  logic [5:0] next_valid;
  logic [5:0] next_ready;
  desc_t [5:0] next;
  logic [5:0] after_merge;
  logic [5:0][DESC_DEPTH-1:0] entry_valid;
  logic [5:0][DESC_DEPTH-1:0][15:0] entry_src;
  logic [5:0][9:0] head_first_need;
  logic [5:0][9:0] head_mid_need;
  logic [5:0][9:0] head_last_need;
  logic [5:0][9:0] head_merged_need;
  logic [5:0][9:0] next_first_need;
  logic [5:0][9:0] head_first_need_reserving;
  logic [5:0][9:0] next_first_need_reserving;
  logic [5:0][7:0] head_seq_next;
  logic [5:0][7:0] next_seq_next;

  for (genvar q = 0; q < 6; q++) begin : g_desc
    pfb_desc_fifo #(
      .DESC_DEPTH(DESC_DEPTH),
      .QUEUE(q)
    ) u_desc_fifo (
      .clk(clk),
      .rst_sync_n(rst_core_n),
      .rst_next_n(rst_delay_n),
      .scan_en(scan_en),
      .write_coming(write_coming[q]),
      .push(desc_push[q]),
      .push_desc(desc_in),
      .grant_pop(grant_pop[q]),
      .grant_pop_two(grant_pop_two[q]),
      .posted_grant(grant_onehot[(q / 3) * 3]),
      .head_ptr(head_ptr[q]),
      .write_ptr(write_ptr[q]),
      .cfg_mps(cfg_mps),
      .head_valid(head_valid[q]),
      .head_ready(head_ready[q]),
      .head(head[q]),
      .next_valid(next_valid[q]),
      .next_ready(next_ready[q]),
      .next(next[q]),
      .after_merge(after_merge[q]),
      .head_first_need(head_first_need[q]),
      .head_mid_need(head_mid_need[q]),
      .head_last_need(head_last_need[q]),
      .head_merged_need(head_merged_need[q]),
      .next_first_need(next_first_need[q]),
      .head_first_need_reserving(head_first_need_reserving[q]),
      .next_first_need_reserving(next_first_need_reserving[q]),
      .head_seq_next(head_seq_next[q]),
      .next_seq_next(next_seq_next[q]),
      .entry_valid(entry_valid[q]),
      .entry_src(entry_src[q])
    );
  end

  // a grant needs a valid descriptor head
  assign grant_coming = |head_valid;

  // only the posted FIFOs feed the source ID match at ingress
  logic unused_entries;

  assign p_entry_valid = {entry_valid[Q_P1], entry_valid[Q_P0]};
  assign p_entry_src = {entry_src[Q_P1], entry_src[Q_P0]};
  assign unused_entries = ^{entry_valid[Q_NP0], entry_valid[Q_CPL0], entry_valid[Q_NP1], entry_valid[Q_CPL1],
                            entry_src[Q_NP0], entry_src[Q_CPL0], entry_src[Q_NP1], entry_src[Q_CPL1]};

  // scheduler and credits
  logic [5:0] debit_onehot;
  logic [5:0][9:0] debit_data;
  logic [1:0][2:0][7:0] hdr_avail;
  logic [1:0][2:0] hdr_infinite;
  logic [1:0][11:0] data_avail;
  logic [1:0][11:0] data_kept;
  logic [1:0][2:0][11:0] data_debited;
  logic [1:0] data_infinite;
  logic [1:0][11:0] data_limit;
  logic [23:0] crd_avail_hdr0;
  logic [11:0] crd_avail_data0;
  logic [23:0] crd_avail_hdr1;
  logic [11:0] crd_avail_data1;
  logic grant_room;
  logic returns_coming;

  pfb_sched u_sched (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head(head),
    .next_valid(next_valid),
    .next_ready(next_ready),
    .next(next),
    .after_merge(after_merge),
    .head_first_need(head_first_need),
    .head_mid_need(head_mid_need),
    .head_last_need(head_last_need),
    .head_merged_need(head_merged_need),
    .next_first_need(next_first_need),
    .head_first_need_reserving(head_first_need_reserving),
    .next_first_need_reserving(next_first_need_reserving),
    .head_seq_next(head_seq_next),
    .next_seq_next(next_seq_next),
    .write_coming(write_coming),
    .returns_coming(returns_coming),
    .link_enter_next(link_enter_next),
    .link_sending(link_sending),
    .grant_room(grant_room),
    .cfg_vc_weight(cfg_vc_weight),
    .cfg_loss_limit(cfg_loss_limit),
    .hdr_avail(hdr_avail),
    .hdr_infinite(hdr_infinite),
    .data_kept(data_kept),
    .data_debited(data_debited),
    .data_infinite(data_infinite),
    .data_limit(data_limit),
    .data_avail(data_avail),
    .debit_onehot(debit_onehot),
    .debit_data(debit_data),
    .grant(grant),
    .grant_beats(grant_beats),
    .grant_end_dw(grant_end_dw),
    .grant_single(grant_single),
    .grant_onehot(grant_onehot),
    .grant_pop(grant_pop),
    .grant_pop_two(grant_pop_two)
  );

  pfb_credit u_credit (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .crd_valid(crd_valid),
    .crd_vc(crd_vc),
    .crd_ph(crd_ph),
    .crd_nph(crd_nph),
    .crd_cplh(crd_cplh),
    .crd_data(crd_data),
    .credits_kept(credits_kept),
    .link_enter(link_enter),
    .link_enter_next(link_enter_next),
    .grant_coming(grant_coming),
    .write_coming(write_coming),
    .returns_coming(returns_coming),
    .cfg_crd_limit_hdr0(cfg_crd_limit_hdr0),
    .cfg_crd_limit_data0(cfg_crd_limit_data0),
    .cfg_crd_limit_hdr1(cfg_crd_limit_hdr1),
    .cfg_crd_limit_data1(cfg_crd_limit_data1),
    .debit_onehot(debit_onehot),
    .debit_data(debit_data),
    .data_avail(data_avail),
    .hdr_avail(hdr_avail),
    .hdr_infinite(hdr_infinite),
    .data_kept(data_kept),
    .data_debited(data_debited),
    .data_infinite(data_infinite),
    .data_limit(data_limit),
    .crd_avail_hdr0(crd_avail_hdr0),
    .crd_avail_data0(crd_avail_data0),
    .crd_avail_hdr1(crd_avail_hdr1),
    .crd_avail_data1(crd_avail_data1)
  );

  // read engine and select register
  stream_t stream;
  logic stream_coming;
  logic read_idle;

  pfb_read_engine u_read_engine (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .grant_coming(grant_coming),
    .grant(grant),
    .grant_beats(grant_beats),
    .grant_end_dw(grant_end_dw),
    .grant_onehot(grant_onehot),
    .grant_single(grant_single),
    .grant_room(grant_room),
    .flush(flush),
    .flush_next(flush_next),
    .out_taken(out_taken),
    .out_short(out_short),
    .out_extra(out_extra),
    .avail(avail),
    .rd_data(rd_data),
    .active(active),
    .own_next(own_next),
    .go(go),
    .adv(adv),
    .copy(copy),
    .keep(keep),
    .release_valid(release_valid),
    .release_beats(release_beats),
    .stream(stream),
    .stream_coming(stream_coming),
    .release_coming(release_coming),
    .idle(read_idle)
  );

  // output path
  logic shape_valid;
  logic [511:0] shape_data;
  logic [3:0] shape_first_dw;
  logic [3:0] shape_last_dw;
  logic shape_eop;
  logic shape_emit;
  logic shape_pair;
  logic [1:0] shape_high_source;
  logic shape_low_source;
  logic shape_splice;
  logic [3:0] shape_splice_lane;
  logic out_hungry;
  logic pack_valid;
  logic [511:0] pack_data;
  logic [2:0] pack_ends;
  logic pack_second;
  logic [511:0] pack_second_data;
  logic [2:0] pack_second_ends;
  logic pack_empty;
  logic pack_busy;
  logic pack_chunk;
  logic [2:0] ev_tlp_out;
  logic ev_flit;
  logic [7:0] ev_drop;

  pfb_cpl_shape u_cpl_shape (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .stream_coming(stream_coming),
    .stream(stream),
    .flush(flush),
    .cfg_mps(cfg_mps),
    .cfg_rcb(cfg_rcb),
    .shape_valid(shape_valid),
    .shape_data(shape_data),
    .shape_first_dw(shape_first_dw),
    .shape_last_dw(shape_last_dw),
    .shape_eop(shape_eop),
    .shape_emit(shape_emit),
    .shape_pair(shape_pair),
    .shape_high_source(shape_high_source),
    .shape_low_source(shape_low_source),
    .shape_splice(shape_splice),
    .shape_splice_lane(shape_splice_lane)
  );

  pfb_packer u_packer (
    .clk(clk),
    .rst_sync_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .flush(flush),
    .flush_next(flush_next),
    .stream_valid(stream.valid),
    .shape_valid(shape_valid),
    .shape_data(shape_data),
    .shape_first_dw(shape_first_dw),
    .shape_last_dw(shape_last_dw),
    .shape_eop(shape_eop),
    .shape_emit(shape_emit),
    .shape_pair(shape_pair),
    .shape_high_source(shape_high_source),
    .shape_low_source(shape_low_source),
    .shape_splice(shape_splice),
    .shape_splice_lane(shape_splice_lane),
    .out_hungry(out_hungry),
    .pack_valid(pack_valid),
    .pack_data(pack_data),
    .pack_ends(pack_ends),
    .pack_second(pack_second),
    .pack_second_data(pack_second_data),
    .pack_second_ends(pack_second_ends),
    .pack_empty(pack_empty),
    .pack_busy(pack_busy),
    .pack_chunk(pack_chunk)
  );

  pfb_fdi_tx u_fdi_tx (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .east_open(east_open),
    .pack_valid(pack_valid),
    .pack_data(pack_data),
    .pack_ends(pack_ends),
    .pack_second(pack_second),
    .pack_second_data(pack_second_data),
    .pack_second_ends(pack_second_ends),
    .pack_empty(pack_empty),
    .pack_busy(pack_busy),
    .pack_chunk(pack_chunk),
    .shape_valid(shape_valid),
    .stream_valid(stream.valid),
    .out_hungry(out_hungry),
    .grant_valid(grant.valid),
    .fdi_lp_data(fdi_lp_data),
    .fdi_lp_valid(fdi_lp_valid),
    .fdi_lp_irdy(fdi_lp_irdy),
    .fdi_lp_stallack(fdi_lp_stallack),
    .fdi_lp_linkerror(fdi_lp_linkerror),
    .fdi_pl_trdy(fdi_pl_trdy),
    .fdi_pl_stallreq(fdi_pl_stallreq),
    .fdi_pl_state_sts(fdi_pl_state_sts),
    .out_taken(out_taken),
    .out_short(out_short),
    .out_extra(out_extra),
    .link_sending(link_sending),
    .link_enter(link_enter),
    .link_enter_next(link_enter_next),
    .credits_kept(credits_kept),
    .flush(flush),
    .flush_next(flush_next),
    .ev_tlp_out(ev_tlp_out),
    .ev_flit(ev_flit),
    .ev_drop(ev_drop),
    .out_empty(out_empty)
  );

  // registers and their AXI4-Lite port
  logic reg_wr_toggle;
  logic [11:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [3:0] reg_wr_strb;
  logic reg_rd_toggle;
  logic [11:0] reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic bridge_empty;
  logic [5:0] queue_not_empty;

  assign bridge_empty = ingress_idle & read_idle & ~|head_valid & out_empty;

  for (genvar q = 0; q < 6; q++) begin : g_occupied
    assign queue_not_empty[q] = head_valid[q] | (head_ptr[q] != write_ptr[q]);
  end

  pfb_regs u_regs (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_next_n(rst_delay_n),
    .scan_en(scan_en),
    .arst_sync_n(arst_sync_n),
    .reg_wr_toggle(reg_wr_toggle),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .reg_wr_strb(reg_wr_strb),
    .reg_rd_toggle(reg_rd_toggle),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data),
    .cfg_mps(cfg_mps),
    .cfg_rcb(cfg_rcb),
    .cfg_merge_en(cfg_merge_en),
    .cfg_tc_vc_map(cfg_tc_vc_map),
    .cfg_pending(cfg_pending),
    .cfg_apply(cfg_apply),
    .cfg_vc_weight(cfg_vc_weight),
    .cfg_loss_limit(cfg_loss_limit),
    .cfg_crd_limit_hdr0(cfg_crd_limit_hdr0),
    .cfg_crd_limit_data0(cfg_crd_limit_data0),
    .cfg_crd_limit_hdr1(cfg_crd_limit_hdr1),
    .cfg_crd_limit_data1(cfg_crd_limit_data1),
    .bridge_empty(bridge_empty),
    .status_link_sending(link_sending),
    .status_linkerror(fdi_lp_linkerror),
    .queue_not_empty(queue_not_empty),
    .crd_avail_hdr0(crd_avail_hdr0),
    .crd_avail_data0(crd_avail_data0),
    .crd_avail_hdr1(crd_avail_hdr1),
    .crd_avail_data1(crd_avail_data1),
    .ev_tlp_in(ev_tlp_in),
    .ev_tlp_out(ev_tlp_out),
    .ev_flit(ev_flit),
    .ev_error(ev_error),
    .ev_drop(ev_drop)
  );

  pfb_axi_slave u_axi_slave (
    .aclk(aclk),
    .arst_sync_n(arst_sync_n),
    .rst_sync_n(rst_sync_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .reg_wr_toggle(reg_wr_toggle),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .reg_wr_strb(reg_wr_strb),
    .reg_rd_toggle(reg_rd_toggle),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data)
  );

  // scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
