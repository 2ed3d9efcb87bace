module pfb_sched
  import pfb_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_next_n,
  input  logic scan_en,

  input  logic [NUM_QUEUES-1:0] head_valid,
  input  logic [NUM_QUEUES-1:0] head_ready,
  input  desc_t [NUM_QUEUES-1:0] head,
  input  logic [NUM_QUEUES-1:0] next_valid,
  input  logic [NUM_QUEUES-1:0] next_ready,
  input  desc_t [NUM_QUEUES-1:0] next,
  // only the completion queues merge
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_QUEUES-1:0] after_merge,
  /* verilator lint_on UNUSEDSIGNAL */

  // needs with the pool reserve of the class added
  input  logic [NUM_QUEUES-1:0][9:0] head_first_need,
  input  logic [NUM_QUEUES-1:0][9:0] head_mid_need,
  input  logic [NUM_QUEUES-1:0][9:0] head_last_need,
  input  logic [NUM_QUEUES-1:0][9:0] head_merged_need,
  input  logic [NUM_QUEUES-1:0][9:0] next_first_need,
  // non-posted needs with the posted reserve alone, for a head that holds the pool reservation
  input  logic [NUM_QUEUES-1:0][9:0] head_first_need_reserving,
  input  logic [NUM_QUEUES-1:0][9:0] next_first_need_reserving,
  // sequence numbers of head and next in the next cycle
  input  logic [NUM_QUEUES-1:0][7:0] head_seq_next,
  input  logic [NUM_QUEUES-1:0][7:0] next_seq_next,

  input  logic [NUM_QUEUES-1:0] write_coming,
  input  logic returns_coming,
  input  logic link_enter_next,

  input  logic link_sending,
  input  logic grant_room,

  input  logic [15:0] cfg_vc_weight,
  input  logic [3:0] cfg_loss_limit,

  input  logic [1:0][2:0][7:0] hdr_avail,
  input  logic [1:0][2:0] hdr_infinite,
  input  logic [1:0][11:0] data_kept,
  input  logic [1:0][2:0][11:0] data_debited,
  input  logic [1:0] data_infinite,
  input  logic [1:0][11:0] data_limit,

  output logic [1:0][11:0] data_avail,

  output logic [NUM_QUEUES-1:0] debit_onehot,
  output logic [NUM_QUEUES-1:0][9:0] debit_data,

  output grant_t grant,
  output logic [6:0] grant_beats,
  output logic [3:0] grant_end_dw,
  output logic grant_single,
  output logic [NUM_QUEUES-1:0] grant_onehot,
  output logic [NUM_QUEUES-1:0] grant_pop,
  output logic [NUM_QUEUES-1:0] grant_pop_two
);

  // avail >= need, from the sign of a subtract so that synthesis builds it on the fast carry
  function automatic logic at_least(input logic [11:0] avail, input logic [9:0] need);
    logic [12:0] margin;
    margin = {1'b0, avail} - {3'd0, need};
    return !margin[12];
  endfunction

  // sequence compare modulo 256
  function automatic logic older(input logic [7:0] first, input logic [7:0] second);
    return 1'((first - second) >> 7);
  endfunction

  // state from the previous pick
  // use_next is kept as separate copies for the eligibility, the age compare and the grant fields, to split
  // its fanout across the pick
  logic [NUM_QUEUES-1:0] use_next;
  logic [NUM_QUEUES-1:0] use_next_age;
  logic [NUM_QUEUES-1:0] use_next_offer;
  logic [NUM_QUEUES-1:0] skip;
  logic [1:0] p_granted;
  logic prefer_vc;
  logic [7:0] run_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_QUEUES-1:0] reserve;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_QUEUES-1:0][3:0] loss_count;

  logic [1:0][11:0] data_check;
  logic enable;

  assign enable = link_sending & grant_room;

  // per queue candidate, credit check and grant fields
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] data_blocked;
  logic [NUM_QUEUES-1:0] need_data;
  logic [NUM_QUEUES-1:0] limit_fits;
  logic [NUM_QUEUES-1:0] limit_short;
  logic [NUM_QUEUES-1:0] cand_last;
  logic [NUM_QUEUES-1:0] cand_merge;
  grant_t [NUM_QUEUES-1:0] offer;
  logic [NUM_QUEUES-1:0][6:0] offer_beats;
  logic [NUM_QUEUES-1:0][3:0] offer_end_dw;
  logic [NUM_QUEUES-1:0] offer_single;
  logic [1:0] reserved;

  for (genvar v = 0; v < 2; v++) begin : g_reserved
    assign reserved[v] = |reserve[3 * v + 1 +: 2];
  end

  // scheduler clock
  logic sched_open;
  logic sched_clk;
  logic [NUM_QUEUES-1:0] seq_moves;
  logic [1:0] data_moves;

  pfb_clock_gate u_sched_gate (
    .clk(clk),
    .enable(sched_open),
    .scan_en(scan_en),
    .gated_clk(sched_clk)
  );

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    localparam int VC = q / 3;
    localparam int CLASS = q % 3;

    /* verilator lint_off UNUSEDSIGNAL */
    desc_t cand;
    /* verilator lint_on UNUSEDSIGNAL */
    logic cand_valid;
    logic cand_ready;
    logic order_ok;
    logic hdr_ok;
    logic data_ok;
    logic merge_now;
    logic merge_pick;
    logic piece_later;
    logic piece_final;
    logic [6:0] piece_index;
    logic [10:0] piece_offset;
    logic [9:0] need;
    logic [9:0] need_head;
    logic [9:0] need_next;
    logic [10:0] count_first;

    assign cand = use_next_offer[q] ? next[q] : head[q];

    // a merge is visible only from the head; hold one cycle when the entry behind next merges into it
    if (CLASS == 2) begin : g_merge
      assign merge_now = !use_next_offer[q] && !piece_later && next_valid[q] && next[q].merge;
      assign merge_pick = !use_next[q] && !piece_later && next_valid[q] && next[q].merge;
      assign cand_valid = (use_next[q] ? next_valid[q] && !after_merge[q] : head_valid[q]) && !skip[q];
    end else begin : g_plain
      assign merge_now = 1'b0;
      assign merge_pick = 1'b0;
      assign cand_valid = (use_next[q] ? next_valid[q] : head_valid[q]) && !skip[q];
    end

    assign seq_moves[q] = (head_seq_next[q] != head[q].seq) || (next_seq_next[q] != next[q].seq);

    assign cand_ready = use_next[q] ? next_ready[q] : head_ready[q];

    // ordering: the p grant of the previous cycle is not yet counted down in the fifo
    if (CLASS == 0) begin : g_posted
      assign order_ok = 1'b1;
    end else begin : g_waits
      logic order_head;
      logic order_next;

      assign order_head = (head[q].p_wait == 5'd0) || (head[q].p_wait == 5'd1 && p_granted[VC]);
      assign order_next = (next[q].p_wait == 5'd0) || (next[q].p_wait == 5'd1 && p_granted[VC]);
      assign order_ok = use_next[q] ? order_next : order_head;
    end

    // piece state of split completions
    if (CLASS == 2) begin : g_pieces
      always_ff @(posedge sched_clk) begin
        if (!rst_sync_n) begin
          piece_index <= '0;
          piece_later <= 1'b0;
          piece_final <= 1'b0;
          piece_offset <= '0;
        end else if (debit_onehot[q] && cand_last[q]) begin
          piece_index <= '0;
          piece_later <= 1'b0;
          piece_final <= 1'b0;
        end else if (debit_onehot[q]) begin
          piece_index <= piece_index + 7'd1;
          piece_later <= 1'b1;
          piece_final <= (piece_index + 7'd2 == cand.pieces);
          piece_offset <= piece_later ? piece_offset + {2'b0, cand.piece_dw} : {7'd0, cand.hdr_dw} + {2'b0, cand.first_dw};
        end
      end
    end else begin : g_whole
      assign piece_index = '0;
      assign piece_later = 1'b0;
      assign piece_final = 1'b0;
      assign piece_offset = '0;
    end

    // credit need for the debit
    always_comb begin
      need_head = {1'b0, head[q].need_first};
      if (piece_later && piece_final) begin
        need_head = {4'd0, head[q].need_last};
      end else if (piece_later) begin
        need_head = {4'd0, head[q].need_mid};
      end else if (merge_now) begin
        need_head = {1'b0, head[q].need_first} + {4'd0, next[q].merge_incr};
      end
    end

    assign need_next = {1'b0, next[q].need_first};
    assign need = use_next_offer[q] ? need_next : need_head;
    assign debit_data[q] = need;

    // credit check: every need the candidate can have is compared with the pool counter from flops, and the
    // registered pick state only selects among the results, so no compare waits for a need select
    logic fits_head;
    logic fits_next;
    logic takes_head;
    logic takes_next;

    if (CLASS == 1) begin : g_reserving_check
      // a reserving non-posted head may take the completion reserve, never the posted one
      logic [30:0] unused_need;
      logic fits_first;
      logic fits_next_first;
      logic fits_first_reserving;
      logic fits_next_reserving;

      assign unused_need = {head_mid_need[q], head_last_need[q], head_merged_need[q], merge_pick};
      assign fits_first = at_least(data_check[VC], head_first_need[q]);
      assign fits_next_first = at_least(data_check[VC], next_first_need[q]);
      assign fits_first_reserving = at_least(data_check[VC], head_first_need_reserving[q]);
      assign fits_next_reserving = at_least(data_check[VC], next_first_need_reserving[q]);
      assign fits_head = reserve[q] ? fits_first_reserving : fits_first;
      assign fits_next = reserve[q] ? fits_next_reserving : fits_next_first;
      assign takes_head = reserve[q] ? |head_first_need_reserving[q] : |head_first_need[q];
      assign takes_next = reserve[q] ? |next_first_need_reserving[q] : |next_first_need[q];

      // against the limit in force: fits once it reserves, short of it while it does not
      assign limit_fits[q] = use_next[q] ? at_least(data_limit[VC], next_first_need_reserving[q])
                                         : at_least(data_limit[VC], head_first_need_reserving[q]);
      assign limit_short[q] = use_next[q] ? !at_least(data_limit[VC], next_first_need[q])
                                          : !at_least(data_limit[VC], head_first_need[q]);
    end else if (CLASS == 2) begin : g_piece_check
      logic [19:0] unused_reserving;
      logic fits_first;
      logic fits_mid;
      logic fits_last;
      logic fits_merged;
      logic takes_first;

      assign unused_reserving = {head_first_need_reserving[q], next_first_need_reserving[q]};
      assign fits_first = at_least(data_check[VC], head_first_need[q]);
      assign fits_mid = at_least(data_check[VC], head_mid_need[q]);
      assign fits_last = at_least(data_check[VC], head_last_need[q]);
      assign fits_merged = at_least(data_check[VC], head_merged_need[q]);
      assign fits_next = at_least(data_check[VC], next_first_need[q]);
      assign fits_head = piece_later ? (piece_final ? fits_last : fits_mid)
                                     : (merge_pick ? fits_merged : fits_first);
      assign takes_first = merge_pick ? |head_merged_need[q] : |head_first_need[q];
      assign takes_head = piece_later ? (piece_final ? |head_last_need[q] : |head_mid_need[q]) : takes_first;
      assign takes_next = |next_first_need[q];

      // against the limit in force
      logic limit_first;
      logic limit_head;

      assign limit_first = merge_pick ? at_least(data_limit[VC], head_merged_need[q])
                                      : at_least(data_limit[VC], head_first_need[q]);
      assign limit_head = piece_later ? (piece_final ? at_least(data_limit[VC], head_last_need[q])
                                                     : at_least(data_limit[VC], head_mid_need[q]))
                                      : limit_first;
      assign limit_fits[q] = use_next[q] ? at_least(data_limit[VC], next_first_need[q]) : limit_head;
      assign limit_short[q] = 1'b0;
    end else begin : g_plain_check
      logic [50:0] unused_need;

      assign unused_need = {head_mid_need[q], head_last_need[q], head_merged_need[q],
                            head_first_need_reserving[q], next_first_need_reserving[q], merge_pick};
      assign fits_head = at_least(data_check[VC], head_first_need[q]);
      assign fits_next = at_least(data_check[VC], next_first_need[q]);
      assign takes_head = |head_first_need[q];
      assign takes_next = |next_first_need[q];
      assign limit_fits[q] = 1'b1;
      assign limit_short[q] = 1'b0;
    end

    assign need_data[q] = use_next[q] ? takes_next : takes_head;
    assign data_ok = data_infinite[VC] || (use_next[q] ? fits_next : fits_head);
    assign hdr_ok = hdr_infinite[VC][CLASS] || (hdr_avail[VC][CLASS] != 8'd0);

    // a pool reservation by a non-posted or completion head blocks the other such heads that take data credits
    if (CLASS == 0) begin : g_unreserved
      assign eligible[q] = enable && cand_valid && cand_ready && order_ok && hdr_ok && data_ok;
    end else begin : g_reservable
      assign eligible[q] = enable && cand_valid && cand_ready && order_ok && hdr_ok && data_ok
                           && !(reserved[VC] && !reserve[q] && need_data[q]);
    end
    assign data_blocked[q] = enable && cand_valid && cand_ready && order_ok && hdr_ok && !data_ok;

    assign cand_last[q] = piece_later ? piece_final : (cand.pieces == 7'd1);
    assign cand_merge[q] = merge_now;

    // grant fields
    assign count_first = {7'd0, cand.hdr_dw} + ((cand.pieces == 7'd1) ? cand.len_dw : {2'b0, cand.first_dw});

    always_comb begin
      offer[q] = '0;
      offer[q].valid = 1'b1;
      offer[q].queue = 3'(q);
      offer[q].piece = piece_index;
      offer[q].first_piece = !piece_later;
      offer[q].last_piece = cand_last[q];
      offer[q].merged = merge_now;
      offer[q].addr = cand.addr;
      offer[q].beats = cand.beats;
      offer[q].hdr_dw = cand.hdr_dw;
      if (piece_later) begin
        offer[q].start_dw = piece_offset;
        offer[q].count_dw = piece_final ? {7'd0, cand.hdr_dw} + cand.len_dw - piece_offset : {2'b0, cand.piece_dw};
      end else begin
        offer[q].start_dw = '0;
        offer[q].count_dw = count_first;
      end
      if (merge_now) begin
        offer[q].merge_addr = next[q].addr;
        offer[q].merge_beats = next[q].beats;
        offer[q].merge_hdr_dw = next[q].hdr_dw;
        offer[q].merge_len_dw = next[q].len_dw;
      end
    end

    // beats read for the grant and the DW after its last, for the read engine
    assign offer_beats[q] = 7'((11'(offer[q].start_dw[3:0]) + offer[q].count_dw + 11'd15) >> 4);
    assign offer_end_dw[q] = offer[q].start_dw[3:0] + offer[q].count_dw[3:0];
    assign offer_single[q] = offer_beats[q] == 7'd1;
  end

  // oldest eligible head within each vc; the four head and next pairings are compared a cycle ahead, from the
  // sequence numbers that the descriptor FIFOs will hold, so that the pick waits for no subtraction
  logic [NUM_QUEUES-1:0] winner;
  logic [1:0] any_eligible;

  for (genvar v = 0; v < 2; v++) begin : g_age
    localparam int P = 3 * v;
    localparam int N = 3 * v + 1;
    localparam int C = 3 * v + 2;

    logic [3:0] p_n;
    logic [3:0] p_c;
    logic [3:0] n_c;
    logic p_before_n;
    logic p_before_c;
    logic n_before_c;

    // index bit 1 selects next of the first queue, bit 0 next of the second
    always_ff @(posedge sched_clk) begin
      p_n <= {older(next_seq_next[P], next_seq_next[N]), older(next_seq_next[P], head_seq_next[N]),
              older(head_seq_next[P], next_seq_next[N]), older(head_seq_next[P], head_seq_next[N])};
      p_c <= {older(next_seq_next[P], next_seq_next[C]), older(next_seq_next[P], head_seq_next[C]),
              older(head_seq_next[P], next_seq_next[C]), older(head_seq_next[P], head_seq_next[C])};
      n_c <= {older(next_seq_next[N], next_seq_next[C]), older(next_seq_next[N], head_seq_next[C]),
              older(head_seq_next[N], next_seq_next[C]), older(head_seq_next[N], head_seq_next[C])};
    end

    assign p_before_n = p_n[{use_next_age[P], use_next_age[N]}];
    assign p_before_c = p_c[{use_next_age[P], use_next_age[C]}];
    assign n_before_c = n_c[{use_next_age[N], use_next_age[C]}];

    assign winner[P] = eligible[P] && (!eligible[N] || p_before_n) && (!eligible[C] || p_before_c);
    assign winner[N] = eligible[N] && (!eligible[P] || !p_before_n) && (!eligible[C] || n_before_c);
    assign winner[C] = eligible[C] && (!eligible[P] || !p_before_c) && (!eligible[N] || !n_before_c);
    assign any_eligible[v] = |eligible[3 * v +: 3];
  end

  // weighted round robin between the vcs
  logic pick_vc;
  logic picked;

  assign pick_vc = any_eligible[prefer_vc] ? prefer_vc : !prefer_vc;
  assign picked = |any_eligible;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_onehot
    assign debit_onehot[q] = winner[q] && (prefer_vc == 1'(q / 3) || !any_eligible[1 - q / 3]);
  end

  // grant fields: the oldest head of each vc first, then the vc
  // the valid bit of the selected offer is not used, the grant's valid is the pick itself
  /* verilator lint_off UNUSEDSIGNAL */
  grant_t grant_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] beats_next;
  logic [3:0] end_dw_next;
  logic single_next;
  grant_t [1:0] vc_offer;
  logic [1:0][6:0] vc_beats;
  logic [1:0][3:0] vc_end_dw;
  logic [1:0] vc_single;

  always_comb begin
    vc_offer = '0;
    vc_beats = '0;
    vc_end_dw = '0;
    vc_single = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      vc_offer[q / 3] = vc_offer[q / 3] | (winner[q] ? offer[q] : '0);
      vc_beats[q / 3] = vc_beats[q / 3] | (winner[q] ? offer_beats[q] : '0);
      vc_end_dw[q / 3] = vc_end_dw[q / 3] | (winner[q] ? offer_end_dw[q] : '0);
      vc_single[q / 3] = vc_single[q / 3] | (winner[q] & offer_single[q]);
    end
  end

  assign grant_next = vc_offer[pick_vc];
  assign beats_next = vc_beats[pick_vc];
  assign end_dw_next = vc_end_dw[pick_vc];
  assign single_next = vc_single[pick_vc];

  always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      grant.valid <= 1'b0;
      grant_onehot <= '0;
    end else begin
      grant.valid <= picked;
      grant_onehot <= debit_onehot;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (picked) begin
      grant.queue <= grant_next.queue;
      grant.piece <= grant_next.piece;
      grant.first_piece <= grant_next.first_piece;
      grant.last_piece <= grant_next.last_piece;
      grant.merged <= grant_next.merged;
      grant.start_dw <= grant_next.start_dw;
      grant.count_dw <= grant_next.count_dw;
      grant.addr <= grant_next.addr;
      grant.beats <= grant_next.beats;
      grant.hdr_dw <= grant_next.hdr_dw;
      grant.merge_addr <= grant_next.merge_addr;
      grant.merge_beats <= grant_next.merge_beats;
      grant.merge_hdr_dw <= grant_next.merge_hdr_dw;
      grant.merge_len_dw <= grant_next.merge_len_dw;
      grant_beats <= beats_next;
      grant_end_dw <= end_dw_next;
      grant_single <= single_next;
    end
  end

  // back-to-back picks and the countdown seen by the next pick
  logic [NUM_QUEUES-1:0] use_next_d;

  assign use_next_d = debit_onehot & cand_last;

  (* keep *) always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      use_next <= '0;
    end else begin
      use_next <= use_next_d;
    end
  end

  (* keep *) always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      use_next_age <= '0;
    end else begin
      use_next_age <= use_next_d;
    end
  end

  (* keep *) always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      use_next_offer <= '0;
    end else begin
      use_next_offer <= use_next_d;
    end
  end

  // descriptor pops for the FIFOs, kept apart from the scheduler's own copies
  (* keep *) always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      grant_pop <= '0;
      grant_pop_two <= '0;
    end else begin
      grant_pop <= use_next_d;
      grant_pop_two <= use_next_d & cand_merge;
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      skip <= '0;
      p_granted <= '0;
    end else begin
      skip <= debit_onehot & cand_merge;
      p_granted[0] <= debit_onehot[Q_P0];
      p_granted[1] <= debit_onehot[Q_P1];
    end
  end

  // data credit counters, kept beside the pick that debits them
  for (genvar v = 0; v < 2; v++) begin : g_data_count
    logic [11:0] data_next;

    always_comb begin
      data_next = (debit_onehot[3 * v +: 3] == 3'd0) ? data_kept[v] : 12'd0;
      for (int k = 0; k < 3; k++) begin
        data_next = data_next | (debit_onehot[3 * v + k] ? data_debited[v][k] : 12'd0);
      end
    end

    always_ff @(posedge sched_clk) begin
      data_avail[v] <= data_next;
    end

    // own copy for the credit check, so the load of the credit block and the register view stays off the pick
    (* keep *) always_ff @(posedge sched_clk) begin
      data_check[v] <= data_next;
    end

    assign data_moves[v] = (data_next != data_avail[v]) || (data_next != data_check[v]);
  end

  // round robin state: picks taken in a row by the preferred vc
  // both outcomes are judged ahead of the vc choice
  logic [8:0] run_more;
  logic stay_full;
  logic switch_full;

  assign run_more = {1'b0, run_count} + 9'd1;
  assign stay_full = run_more >= {1'b0, prefer_vc ? cfg_vc_weight[15:8] : cfg_vc_weight[7:0]};
  assign switch_full = (prefer_vc ? cfg_vc_weight[7:0] : cfg_vc_weight[15:8]) <= 8'd1;

  always_ff @(posedge sched_clk) begin
    if (!rst_sync_n) begin
      prefer_vc <= 1'b0;
      run_count <= '0;
    end else if (picked) begin
      if (pick_vc == prefer_vc) begin
        prefer_vc <= stay_full ? !prefer_vc : prefer_vc;
        run_count <= stay_full ? 8'd0 : run_more[7:0];
      end else begin
        prefer_vc <= switch_full ? prefer_vc : pick_vc;
        run_count <= switch_full ? 8'd0 : 8'd1;
      end
    end
  end

  // data-pool losses and reservation, among the non-posted and completion heads only
  function automatic logic at_limit(input logic [3:0] count);
    return ({1'b0, count} + 5'd1) >= {1'b0, cfg_loss_limit};
  endfunction

  // A head loses when it is blocked on data credits and the other reservable head of its vc is picked with a
  // data need. Both outcomes are prepared from the candidate state, so the pick only selects the next value.
  // The two heads are never picked together, so the lower queue index wins a reservation only over a pick.
  // An NP head that cannot fit the limit in force without the reservation also loses in each cycle after one in
  // which it was blocked on data credits, so that it reserves with no other head to lose to. A head reserves only
  // when the reservation lets it fit the limit, because a reservation that can never be used shuts out the other
  // class for good.
  logic [1:0] waited;
  logic [1:0] wait_moves;

  for (genvar v = 0; v < 2; v++) begin : g_pool
    localparam int P = 3 * v;
    localparam int N = 3 * v + 1;

    logic blocked_short;

    assign loss_count[P] = '0;
    assign reserve[P] = 1'b0;

    assign blocked_short = data_blocked[N] && limit_short[N];

    always_ff @(posedge sched_clk) begin
      if (!rst_sync_n) begin
        waited[v] <= 1'b0;
      end else begin
        waited[v] <= blocked_short;
      end
    end

    assign wait_moves[v] = (blocked_short != waited[v]);

    for (genvar k = 1; k < 3; k++) begin : g_head
      localparam int Q = 3 * v + k;
      localparam int O = 3 * v + 3 - k;

      logic [3:0] count;
      logic holds;
      logic waits;
      logic would_lose;
      logic lost;
      logic fits;
      logic [3:0] count_lost;
      logic holds_lost;
      logic [3:0] count_waited;
      logic holds_waited;

      assign waits = (k == 1) && waited[v];
      assign fits = data_infinite[v] || limit_fits[Q];

      assign would_lose = data_blocked[Q] && need_data[O];
      assign lost = would_lose || waits;
      assign count_lost = lost ? ((count == 4'hF) ? count : count + 4'd1) : count;
      assign holds_lost = fits && (holds || (lost && at_limit(count) && (!reserved[v] || reserve[O])));
      assign count_waited = (count == 4'hF) ? count : count + 4'd1;
      assign holds_waited = fits && (holds || (at_limit(count) && !reserved[v]));

      always_ff @(posedge sched_clk) begin
        if (!rst_sync_n) begin
          count <= '0;
          holds <= 1'b0;
        end else if (debit_onehot[Q]) begin
          count <= '0;
          holds <= 1'b0;
        end else if (debit_onehot[O]) begin
          count <= count_lost;
          holds <= holds_lost;
        end else if (waits) begin
          count <= count_waited;
          holds <= holds_waited;
        end
      end

      assign loss_count[Q] = count;
      assign reserve[Q] = holds;
    end
  end

  // open flag
  always_ff @(posedge clk) begin
    sched_open <= !rst_next_n || !rst_sync_n || |head_valid || |write_coming || returns_coming || link_enter_next;
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_sync_n || picked || |debit_onehot || (picked != grant.valid)
                      || (debit_onehot != grant_onehot) || (use_next_d != use_next) || (use_next_d != use_next_age)
                      || (use_next_d != use_next_offer) || (use_next_d != grant_pop)
                      || ((use_next_d & cand_merge) != grant_pop_two) || ((debit_onehot & cand_merge) != skip)
                      || ({debit_onehot[Q_P1], debit_onehot[Q_P0]} != p_granted) || |data_moves || |seq_moves
                      || |waited || |wait_moves;

  sched_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !sched_open));

endmodule
