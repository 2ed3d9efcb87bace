module pfb_ingress
  import pfb_pkg::*;
#(
  parameter int DESC_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_next_n,
  input  logic scan_en,
  input  logic west_open,

  input  logic tlp_valid,
  input  logic [511:0] tlp_data,
  input  logic tlp_sop,
  input  logic tlp_eop,
  input  logic [3:0] tlp_hdr_dw,
  output logic tlp_ready,
  output logic [NUM_QUEUES-1:0] tlp_room,

  input  logic [7:0] cfg_tc_vc_map,
  input  logic [1:0] cfg_mps,
  input  logic cfg_rcb,
  input  logic cfg_merge_en,
  input  logic cfg_pending,
  input  logic cfg_apply,

  output logic [511:0] wr_data_vc0,
  output logic [511:0] wr_data_vc1,
  output logic [6:0] wr_addr_vc0,
  output logic [6:0] wr_addr_vc1,
  output logic [NUM_QUEUES-1:0] wr_valid,
  input  logic [NUM_QUEUES-1:0] wr_ready,
  output logic [NUM_QUEUES-1:0] write_coming,

  output logic [NUM_QUEUES-1:0] desc_push,
  output desc_t desc_in,

  input  logic [1:0][DESC_DEPTH-1:0] p_entry_valid,
  input  logic [1:0][DESC_DEPTH-1:0][15:0] p_entry_src,

  input  logic release_coming,
  input  logic [NUM_QUEUES-1:0] release_valid,
  input  logic [6:0] release_beats,
  // only the queue, valid, last_piece and merged fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  grant_t grant,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic grant_coming,

  output logic ingress_idle,
  output logic ev_tlp_in,
  output logic [3:0] ev_error
);

  localparam int DESC_BITS = 5;

  typedef struct packed {
    logic [511:0] data;
    logic sop;
    logic eop;
    logic [3:0] hdr_dw;
    logic bad;
    logic [7:0] tc_hot;
    logic posted;
    logic cpl;
    logic [6:0] beats;
    logic pending;
  } beat_t;

  // input register at the west pins
  logic ready;
  logic accept;
  logic in_valid;
  beat_t in_beat;

  assign accept = tlp_valid && ready;

  // header decode ahead of the input register, so that admission starts from flops; the vc waits for admission
  // because a pending map change can apply while a start is held
  logic [7:0] pin_type;
  logic pin_payload;
  logic pin_zero;
  logic pin_low_carry;
  logic pin_low_two;
  logic [6:0] pin_high;
  logic [6:0] pin_high_one;
  logic [6:0] pin_high_two;
  logic [6:0] pin_beats_payload;
  logic [6:0] pin_beats_header;
  logic [6:0] pin_beats;
  logic pin_length_checked;
  logic pin_length_bad;
  logic pin_bad;
  logic pin_posted;
  logic pin_cpl;

  assign pin_type = tlp_data[31:24];
  assign pin_payload = pin_type[6];
  assign pin_zero = (tlp_data[9:0] == 10'd0);
  assign pin_cpl = ({pin_type[7], pin_type[5:1]} == 6'b000101);
  assign pin_posted = (pin_type == 8'h40) || (pin_type == 8'h60) || ({pin_type[7], pin_type[5:3]} == 4'b0110);

  // beats are the length's 16-DW part plus the carry of its low DWs, the header and the rounding
  // the pins arrive 530 ps into the cycle, so all three possible sums are formed in parallel with that carry,
  // and the carry and the payload bit select one of them just ahead of the register
  assign pin_low_carry = (tlp_data[3:0] != 4'd0) || (tlp_hdr_dw != 4'd0);
  assign pin_low_two = ({1'b0, tlp_data[3:0]} + {1'b0, tlp_hdr_dw} > 5'd16);
  assign pin_high = {pin_zero, tlp_data[9:4]};
  assign pin_high_one = pin_high + 7'd1;
  assign pin_high_two = pin_high + 7'd2;
  assign pin_beats_payload = pin_low_two ? pin_high_two : (pin_low_carry ? pin_high_one : pin_high);
  assign pin_beats_header = {6'd0, tlp_hdr_dw != 4'd0};
  assign pin_beats = pin_payload ? pin_beats_payload : pin_beats_header;

  // header checks
  assign pin_length_checked = pin_payload && !pin_cpl && !pin_posted;
  assign pin_length_bad = pin_zero || (tlp_data[9:0] > 10'd128);
  assign pin_bad = (pin_type == 8'h00) || (tlp_hdr_dw < 4'd3) || (tlp_hdr_dw > 4'd8)
                   || (pin_length_checked && pin_length_bad);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_beat.data <= tlp_data;
      in_beat.sop <= tlp_sop;
      in_beat.eop <= tlp_eop;
      in_beat.hdr_dw <= tlp_hdr_dw;
      in_beat.bad <= pin_bad;
      in_beat.tc_hot <= 8'(1) << tlp_data[22:20];
      in_beat.posted <= pin_posted;
      in_beat.cpl <= pin_cpl;
      in_beat.beats <= pin_beats;
      in_beat.pending <= cfg_pending && !cfg_apply;
    end else if (cfg_apply) begin
      in_beat.pending <= 1'b0;
    end
  end

  // ingress clock
  logic ingress_open;
  logic ingress_clk;

  pfb_clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_open),
    .scan_en(scan_en),
    .gated_clk(ingress_clk)
  );

  // two-beat skid: beats the stage could not take wait here, oldest at skid_read
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  beat_t [1:0] skid;
  logic take;
  logic from_skid;
  logic head_valid;
  beat_t head;
  logic skid_pop;
  logic skid_push;
  logic [1:0] skid_count_next;
  logic skid_busy_taken;
  logic skid_busy_kept;
  logic skid_busy_next;
  logic slot_next;

  assign from_skid = (skid_count != 2'd0);
  assign head_valid = from_skid || in_valid;
  assign skid_pop = take && from_skid;
  assign skid_push = in_valid && !(take && !from_skid);
  assign skid_count_next = skid_count - {1'b0, skid_pop} + {1'b0, skid_push};

  // both outcomes come from flops, and the late take only selects one
  assign skid_busy_taken = from_skid && (skid_count[1] || in_valid);
  assign skid_busy_kept = from_skid || in_valid;
  assign skid_busy_next = take ? skid_busy_taken : skid_busy_kept;
  assign slot_next = take ? (skid_read ^ from_skid) : skid_read;

  // head select of the data, one copy per DW: as one net it has over 500 loads, which placement buffers as a
  // long chain; keep stops synthesis from merging the copies
  logic [BEAT_DW-1:0] data_from_skid;
  logic [BEAT_DW-1:0] data_slot;

  for (genvar i = 0; i < BEAT_DW; i++) begin : g_head_select
    (* keep *)
    always_ff @(posedge ingress_clk) begin
      if (!rst_core_n) begin
        data_from_skid[i] <= 1'b0;
        data_slot[i] <= 1'b0;
      end else begin
        data_from_skid[i] <= skid_busy_next;
        data_slot[i] <= slot_next;
      end
    end
  end

  always_comb begin
    head.sop = from_skid ? skid[skid_read].sop : in_beat.sop;
    head.eop = from_skid ? skid[skid_read].eop : in_beat.eop;
    head.hdr_dw = from_skid ? skid[skid_read].hdr_dw : in_beat.hdr_dw;
    head.bad = from_skid ? skid[skid_read].bad : in_beat.bad;
    head.tc_hot = from_skid ? skid[skid_read].tc_hot : in_beat.tc_hot;
    head.posted = from_skid ? skid[skid_read].posted : in_beat.posted;
    head.cpl = from_skid ? skid[skid_read].cpl : in_beat.cpl;
    head.beats = from_skid ? skid[skid_read].beats : in_beat.beats;
    head.pending = from_skid ? skid[skid_read].pending : in_beat.pending;
    for (int i = 0; i < BEAT_DW; i++) begin
      head.data[32 * i +: 32] = data_from_skid[i] ? skid[data_slot[i]].data[32 * i +: 32] : in_beat.data[32 * i +: 32];
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (!rst_core_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      ready <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= slot_next;
      skid_write <= skid_write ^ skid_push;
      ready <= !skid_busy_next;
    end
  end

  // every beat in the input register is copied into the free slot and counts only if it is pushed, so the slot
  // enables come from flops and not from the admission decision; a beat is accepted only into an empty skid, so
  // the slot at skid_write is always free
  // a beat held through a drain loses its mark when that drain's values apply, so a later drain does not take
  // it for one of its own
  always_ff @(posedge ingress_clk) begin
    if (in_valid && !skid_write) begin
      skid[0] <= in_beat;
      skid[0].pending <= in_beat.pending && !cfg_apply;
    end else if (cfg_apply) begin
      skid[0].pending <= 1'b0;
    end
    if (in_valid && skid_write) begin
      skid[1] <= in_beat;
      skid[1].pending <= in_beat.pending && !cfg_apply;
    end else if (cfg_apply) begin
      skid[1].pending <= 1'b0;
    end
  end

  assign tlp_ready = ready && west_open;

  // header decode
  logic [2:0] tc;
  logic has_payload;
  logic [10:0] length;
  logic [10:0] payload_dw;
  logic [6:0] beats;
  logic is_cpl;
  logic is_posted;
  logic [1:0] tlp_class;
  logic vc;
  logic [2:0] queue;
  logic [NUM_QUEUES-1:0] queue_hot;
  logic bad_header;
  logic [15:0] src_id;
  logic [15:0] requester_id;
  logic [7:0] tag;
  logic [2:0] status;
  logic poisoned;
  logic clean;
  logic [12:0] byte_count;
  logic [6:0] lower_address;
  logic [2:0] attributes;

  assign tc = head.data[22:20];
  assign attributes = {head.data[18], head.data[13:12]};
  assign has_payload = head.data[30];
  assign length = (head.data[9:0] == 10'd0) ? 11'd1024 : {1'b0, head.data[9:0]};
  assign payload_dw = has_payload ? length : 11'd0;
  assign beats = head.beats;
  assign src_id = head.data[63:48];
  assign status = head.data[47:45];
  assign poisoned = head.data[14];
  assign byte_count = (head.data[43:32] == 12'd0) ? 13'd4096 : {1'b0, head.data[43:32]};
  assign requester_id = head.data[95:80];
  assign tag = head.data[79:72];
  assign lower_address = head.data[70:64];

  assign is_cpl = head.cpl;
  assign is_posted = head.posted;
  assign tlp_class = is_cpl ? CLASS_CPL : (is_posted ? CLASS_P : CLASS_NP);
  assign vc = |(cfg_tc_vc_map & head.tc_hot);
  assign queue = vc ? 3'(3 + 32'(tlp_class)) : 3'(tlp_class);
  assign bad_header = head.bad;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue_hot
    localparam int CLASS = q % 3;
    if (CLASS == 0) begin : g_p
      assign queue_hot[q] = (vc == 1'(q / 3)) && is_posted;
    end else if (CLASS == 1) begin : g_np
      assign queue_hot[q] = (vc == 1'(q / 3)) && !is_posted && !is_cpl;
    end else begin : g_cpl
      assign queue_hot[q] = (vc == 1'(q / 3)) && is_cpl;
    end
  end

  // space per queue: beats and descriptors reserved at admission
  logic [NUM_QUEUES-1:0][7:0] free_beats;
  logic [NUM_QUEUES-1:0][DESC_BITS-1:0] free_desc;
  logic [NUM_QUEUES-1:0][6:0] tail;
  logic [NUM_QUEUES-1:0] room_ok;
  logic [NUM_QUEUES-1:0] admit_q;
  logic [NUM_QUEUES-1:0] pop_one;
  logic [NUM_QUEUES-1:0] pop_two;
  logic [NUM_QUEUES-1:0] room;
  logic [NUM_QUEUES-1:0] space_moves;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_space
    localparam int CLASS = q % 3;
    localparam int DEPTH = (CLASS == 1) ? NP_BEATS : PC_BEATS;
    localparam int LARGEST = (CLASS == 0) ? PC_MAX_TLP_BEATS : ((CLASS == 1) ? NP_MAX_TLP_BEATS : CPL_MAX_TLP_BEATS);
    logic [7:0] released;
    logic [7:0] kept;
    logic [7:0] taken;
    logic [DESC_BITS-1:0] desc_kept;
    logic room_kept;
    logic room_taken;
    logic fits_in;
    logic [1:0] fits_skid;

    // the beats compare is made for every beat that can be the head, straight from flops
    assign fits_in = (free_beats[q] >= {1'b0, in_beat.beats});
    assign fits_skid[0] = (free_beats[q] >= {1'b0, skid[0].beats});
    assign fits_skid[1] = (free_beats[q] >= {1'b0, skid[1].beats});
    assign room_ok[q] = (from_skid ? fits_skid[skid_read] : fits_in) && (free_desc[q] != '0);
    assign released = (release_valid[q]) ? {1'b0, release_beats} : 8'd0;

    // both outcomes are ready before the admission decision selects one
    assign kept = free_beats[q] + released;
    assign taken = free_beats[q] - {1'b0, beats} + released;
    assign desc_kept = free_desc[q] + DESC_BITS'(pop_one[q]) + DESC_BITS'(pop_two[q]);
    assign pop_one[q] = grant.valid && grant.last_piece && (grant.queue == 3'(q));
    assign pop_two[q] = pop_one[q] && grant.merged;

    // room for the largest tlp plus a one-beat tlp that the counters do not see yet, after this cycle's admission,
    // releases and grants; low while the skid holds a beat, since a start waiting there is not counted
    assign room_kept = (kept >= 8'(LARGEST + 1)) && (desc_kept >= DESC_BITS'(2));
    assign room_taken = (taken >= 8'(LARGEST + 1)) && (desc_kept >= DESC_BITS'(3));

    assign space_moves[q] = admit_q[q] || (kept != free_beats[q]) || (desc_kept != free_desc[q])
                            || ((room_kept && !skid_busy_next) != room[q]);

    always_ff @(posedge ingress_clk) begin
      if (!rst_core_n) begin
        free_beats[q] <= 8'(DEPTH);
        free_desc[q] <= DESC_BITS'(DESC_DEPTH);
        tail[q] <= '0;
        room[q] <= 1'b1;
      end else begin
        free_beats[q] <= admit_q[q] ? taken : kept;
        free_desc[q] <= admit_q[q] ? desc_kept - DESC_BITS'(1) : desc_kept;
        if (admit_q[q]) begin
          tail[q] <= (tail[q] + beats) & 7'(DEPTH - 1);
        end
        room[q] <= (admit_q[q] ? room_taken : room_kept) && !skid_busy_next;
      end
    end
  end

  // during a configuration drain with np queued, the np bits are low, so that the switch core keeps its np tlps
  // and sends p and cpl past the queued np
  logic np_queued;
  logic early_start;
  logic np_closed;

  assign np_closed = cfg_pending && (np_queued || early_start);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_room
    if (q % 3 == 1) begin : g_np
      assign tlp_room[q] = room[q] && west_open && !np_closed;
    end else begin : g_pc
      assign tlp_room[q] = room[q] && west_open;
    end
  end

  // ordering countdown: older p of the vc still to be granted
  logic [1:0] p_granted;
  logic [1:0][4:0] p_count;
  logic [1:0][4:0] p_match;
  logic [1:0][4:0] p_before;
  logic [1:0][4:0] p_wait_vc;
  logic [4:0] p_wait;
  logic write_valid;
  logic write_start;
  logic [2:0] write_queue;
  logic write_moves;

  assign p_granted[0] = grant.valid && (grant.queue == 3'(Q_P0));
  assign p_granted[1] = grant.valid && (grant.queue == 3'(Q_P1));

  // both vcs are counted and the vc selects the result
  always_comb begin
    p_count = '0;
    p_match = '0;
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < DESC_DEPTH; i++) begin
        if (p_entry_valid[v][i]) begin
          p_count[v] = 5'(i + 1);
        end
        if (p_entry_valid[v][i] && p_entry_src[v][i] == src_id) begin
          p_match[v] = 5'(i + 1);
        end
      end
    end
  end

  logic write_is_p;
  logic [15:0] write_src;
  logic [1:0] pending_p;
  logic [1:0] pending_match;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      pending_p[v] = write_valid && write_start && write_is_p && (write_queue == 3'(3 * v));
      pending_match[v] = pending_p[v] && (write_src == src_id);
      if (tlp_class == CLASS_P || (is_cpl && attributes[1])) begin
        p_before[v] = '0;
      end else if (attributes[2]) begin
        p_before[v] = pending_match[v] ? p_count[v] + 5'd1 : p_match[v];
      end else begin
        p_before[v] = p_count[v] + 5'(pending_p[v]);
      end
      p_wait_vc[v] = (p_before[v] != '0 && p_granted[v]) ? p_before[v] - 5'd1 : p_before[v];
    end
  end

  assign p_wait = p_wait_vc[vc];

  // completion split at rcb boundaries into pieces of at most mps
  logic [8:0] piece_dw;
  logic [4:0] la_dw;
  logic [8:0] first_dw;
  logic [9:0] length_less;
  logic [10:0] span;
  logic split;
  logic [6:0] pieces;

  always_comb begin
    case (cfg_mps)
      2'd0: piece_dw = 9'd32;
      2'd1: piece_dw = 9'd64;
      default: piece_dw = 9'd128;
    endcase
    la_dw = cfg_rcb ? lower_address[6:2] : {1'b0, lower_address[5:2]};
    split = is_cpl && has_payload && (length > {2'b0, piece_dw});
    first_dw = piece_dw - {4'd0, la_dw};
    // the payload after the first piece, less one, is span - piece_dw, and piece_dw is a power of two, so the
    // piece count and the last piece come from span without a chain of subtractions
    length_less = head.data[9:0] - 10'd1;
    span = {1'b0, length_less} + {6'd0, la_dw};
    case (cfg_mps)
      2'd0: pieces = 7'(span >> 5) + 7'd1;
      2'd1: pieces = 7'(span >> 6) + 7'd1;
      default: pieces = 7'(span >> 7) + 7'd1;
    endcase
  end

  // merge with the completion admitted just before into the same queue
  typedef struct packed {
    logic mergeable;
    logic merged;
    logic [15:0] requester_id;
    logic [7:0] tag;
    logic [15:0] completer_id;
    logic [2:0] tc;
    logic [2:0] attributes;
    logic [12:0] next_byte_count;
    logic [6:0] next_lower_address;
    logic [10:0] length;
    logic [3:0] hdr_dw;
  } last_cpl_t;

  last_cpl_t [1:0] last_cpl;
  logic [1:0] p_since_cpl;
  logic merge;
  logic [5:0] merge_incr;
  logic [1:0] merge_vc;
  logic [1:0][5:0] merge_incr_vc;
  logic [12:0] next_byte_count;
  logic [6:0] next_lower_address;

  // only successful, unpoisoned completions merge, so a status or poison is never hidden behind another header
  assign clean = (status == 3'b000) && !poisoned;

  // both vcs are compared and the vc selects the result
  for (genvar v = 0; v < 2; v++) begin : g_merge
    last_cpl_t previous;
    logic [11:0] merged_dw;
    logic still_queued;

    assign previous = last_cpl[v];
    assign merged_dw = {1'b0, previous.length} + {1'b0, length};
    assign still_queued = (free_desc[Q_CPL0 + 3 * v] != DESC_BITS'(DESC_DEPTH));
    assign merge_vc[v] = cfg_merge_en && is_cpl && has_payload && clean && previous.mergeable && !previous.merged && !p_since_cpl[v]
                         && still_queued
                         && (previous.requester_id == requester_id) && (previous.tag == tag) && (previous.completer_id == src_id)
                         && (previous.tc == tc) && (previous.attributes == attributes)
                         && (previous.next_byte_count == byte_count) && (previous.next_lower_address == lower_address)
                         && (merged_dw <= {3'd0, piece_dw}) && ({8'd0, previous.hdr_dw} + merged_dw <= 12'(FLIT_TLP_DW));
    assign merge_incr_vc[v] = 6'(((merged_dw + 12'd3) >> 2) - ((12'(previous.length) + 12'd3) >> 2));
  end

  assign merge = merge_vc[vc];
  assign merge_incr = merge_incr_vc[vc];

  assign next_byte_count = byte_count - {length, 2'b00};
  assign next_lower_address = lower_address + {length[4:0], 2'b00};

  // stage control: open tlp, padding and discarding
  logic open;
  logic [6:0] left;
  logic pad;
  logic discard;
  logic late;
  logic [2:0] cur_queue;
  logic [6:0] cur_addr;

  logic open_next;
  logic [6:0] left_next;
  logic pad_next;
  logic discard_next;
  logic late_next;
  logic emit;
  logic emit_zero;
  logic admit;
  logic [3:0] error;
  logic write_free;

  assign write_free = !write_valid || write_moves;

  // configuration drain: a start beat accepted while a change is pending waits for the drain, except cpl, and p
  // one queued at a time, while an np tlp is queued, because both must be able to pass np; the np bits of
  // tlp_room are low meanwhile, so no np is added and the drain still ends; the p limit leaves the data credits
  // mostly to the queued np
  logic p_queued;
  logic drain_admits;

  assign np_queued = (free_desc[Q_NP0] != DESC_BITS'(DESC_DEPTH)) || (free_desc[Q_NP1] != DESC_BITS'(DESC_DEPTH));
  assign p_queued = (free_desc[Q_P0] != DESC_BITS'(DESC_DEPTH)) || (free_desc[Q_P1] != DESC_BITS'(DESC_DEPTH));
  assign drain_admits = !cfg_pending || !head.pending || (np_queued && (is_cpl || (is_posted && !p_queued)));

  always_comb begin
    take = 1'b0;
    emit = 1'b0;
    emit_zero = 1'b0;
    admit = 1'b0;
    error = '0;
    open_next = open;
    left_next = left;
    pad_next = pad;
    discard_next = discard;
    late_next = late;

    if (pad) begin
      if (write_free) begin
        emit = 1'b1;
        emit_zero = 1'b1;
        left_next = left - 7'd1;
        pad_next = (left != 7'd1);
      end
    end else if (head_valid && head.sop && open) begin
      // close the open tlp first, padding its missing beats, and take the start beat afterwards;
      // a start that ends a discard is no new error, though a late end not yet counted is
      error[1] = discard && late;
      error[2] = !discard;
      open_next = 1'b0;
      discard_next = 1'b0;
      late_next = 1'b0;
      pad_next = (left != 7'd0);
    end else if (head_valid && head.sop) begin
      if (bad_header) begin
        take = 1'b1;
        error[3] = 1'b1;
        open_next = !head.eop;
        discard_next = !head.eop;
      end else if (|(room_ok & queue_hot) && drain_admits && write_free) begin
        take = 1'b1;
        emit = 1'b1;
        admit = 1'b1;
        open_next = !head.eop;
        left_next = beats - 7'd1;
        if (head.eop && beats != 7'd1) begin
          error[0] = 1'b1;
          pad_next = 1'b1;
        end else if (!head.eop && beats == 7'd1) begin
          discard_next = 1'b1;
          late_next = 1'b1;
        end
      end
    end else if (head_valid) begin
      if (discard) begin
        take = 1'b1;
        error[1] = late;
        late_next = 1'b0;
        open_next = !head.eop;
        discard_next = !head.eop;
      end else if (open) begin
        if (write_free) begin
          take = 1'b1;
          emit = 1'b1;
          left_next = left - 7'd1;
          open_next = !head.eop;
          if (head.eop && left != 7'd1) begin
            error[0] = 1'b1;
            pad_next = 1'b1;
          end else if (!head.eop && left == 7'd1) begin
            discard_next = 1'b1;
            late_next = 1'b1;
          end
        end
      end else begin
        take = 1'b1;
        error[1] = 1'b1;
      end
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_admit
    assign admit_q[q] = admit && queue_hot[q];
  end

  logic [6:0] beat_addr;
  logic [2:0] beat_queue;

  assign beat_queue = admit ? queue : cur_queue;
  assign beat_addr = admit ? tail[queue] : cur_addr;

  always_ff @(posedge ingress_clk) begin
    if (!rst_core_n) begin
      open <= 1'b0;
      left <= '0;
      pad <= 1'b0;
      discard <= 1'b0;
      late <= 1'b0;
    end else begin
      open <= open_next;
      left <= left_next;
      pad <= pad_next;
      discard <= discard_next;
      late <= late_next;
    end
  end

  // address after the beat, for every tail and for the open tlp, ahead of the admission result
  logic [NUM_QUEUES-1:0][6:0] tail_after;
  logic [6:0] cur_after;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_tail_after
    assign tail_after[q] = (tail[q] + 7'd1) & ((q % 3 == 1) ? 7'h3F : 7'h7F);
  end

  assign cur_after = (cur_addr + 7'd1) & ((cur_queue == 3'(Q_NP0) || cur_queue == 3'(Q_NP1)) ? 7'h3F : 7'h7F);

  always_ff @(posedge ingress_clk) begin
    if (emit) begin
      cur_queue <= beat_queue;
      cur_addr <= admit ? tail_after[queue] : cur_after;
    end
  end

  // every accepted beat is written whole, since the header alone gives the length; padding beats are zero
  logic [511:0] beat_data;

  assign beat_data = emit_zero ? 512'd0 : head.data;

  // write register: one branch per vc half
  logic [NUM_QUEUES-1:0] beat_onehot;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_onehot
    assign beat_onehot[q] = (beat_queue == 3'(q));
  end

  assign write_moves = |(wr_valid & wr_ready);

  always_ff @(posedge ingress_clk) begin
    if (!rst_core_n) begin
      wr_valid <= '0;
      write_valid <= 1'b0;
    end else if (emit) begin
      wr_valid <= beat_onehot;
      write_valid <= 1'b1;
    end else if (write_moves) begin
      wr_valid <= '0;
      write_valid <= 1'b0;
    end
  end

  // the branch registers load from a shallow enable ahead of the admission result, so their clock
  // gates see it early; a beat loaded but not admitted is never marked valid
  logic head_vc;
  logic load_vc0;
  logic load_vc1;
  logic load_start;

  assign head_vc = head.sop ? vc : (cur_queue >= 3'd3);
  assign load_vc0 = write_free && (pad ? (cur_queue < 3'd3) : (head_valid && !head_vc));
  assign load_vc1 = write_free && (pad ? (cur_queue >= 3'd3) : (head_valid && head_vc));
  assign load_start = write_free && head_valid && head.sop && !pad && !open;

  always_ff @(posedge ingress_clk) begin
    if (load_vc0) begin
      wr_data_vc0 <= beat_data;
    end
    if (load_vc1) begin
      wr_data_vc1 <= beat_data;
    end
    if (emit && beat_queue < 3'd3) begin
      wr_addr_vc0 <= beat_addr;
    end
    if (emit && beat_queue >= 3'd3) begin
      wr_addr_vc1 <= beat_addr;
    end
    if (emit) begin
      write_queue <= beat_queue;
      write_start <= admit;
    end
  end

  // descriptor, pushed with the write of the start beat
  logic [1:0][7:0] seq;

  always_ff @(posedge ingress_clk) begin
    if (load_start) begin
      desc_in.addr <= tail[queue];
      desc_in.beats <= beats;
      desc_in.hdr_dw <= head.hdr_dw;
      desc_in.len_dw <= payload_dw;
      desc_in.ro <= attributes[1];
      desc_in.ido <= attributes[2];
      desc_in.src_id <= src_id;
      desc_in.pieces <= split ? pieces : 7'd1;
      desc_in.need_first <= split ? 9'((piece_dw >> 2) - {6'd0, la_dw[4:2]}) : 9'((payload_dw + 11'd3) >> 2);
      desc_in.need_mid <= split ? 6'(piece_dw >> 2) : 6'd0;
      desc_in.need_last <= split ? 6'((span & 11'({2'b0, piece_dw} - 11'd1)) >> 2) + 6'd1 : 6'd0;
      desc_in.first_dw <= split ? first_dw : 9'd0;
      desc_in.piece_dw <= split ? piece_dw : 9'd0;
      desc_in.merge <= merge;
      desc_in.merge_incr <= merge ? merge_incr : 6'd0;
      desc_in.seq <= seq[vc];
      write_is_p <= (tlp_class == CLASS_P);
      write_src <= src_id;
    end
  end

  // the countdown keeps step with p grants while the start beat waits for its write
  always_ff @(posedge ingress_clk) begin
    if (load_start) begin
      desc_in.p_wait <= p_wait;
    end else if (write_valid && write_start && !write_moves && desc_in.p_wait != '0 && p_granted[write_queue >= 3'd3]) begin
      desc_in.p_wait <= desc_in.p_wait - 5'd1;
    end
  end

  assign desc_push = (write_valid && write_start) ? (wr_valid & wr_ready) : '0;

  // per-vc sequence and the completion last admitted into each vc
  always_ff @(posedge ingress_clk) begin
    if (!rst_core_n) begin
      seq <= '0;
      p_since_cpl <= '0;
      last_cpl <= '0;
    end else if (admit) begin
      seq[vc] <= seq[vc] + 8'd1;
      if (tlp_class == CLASS_P) begin
        p_since_cpl[vc] <= 1'b1;
      end
      if (is_cpl) begin
        p_since_cpl[vc] <= 1'b0;
        last_cpl[vc].mergeable <= has_payload && clean && !split && (lower_address[1:0] == 2'b00) && (byte_count > {length, 2'b00});
        last_cpl[vc].merged <= merge;
        last_cpl[vc].requester_id <= requester_id;
        last_cpl[vc].tag <= tag;
        last_cpl[vc].completer_id <= src_id;
        last_cpl[vc].tc <= tc;
        last_cpl[vc].attributes <= attributes;
        last_cpl[vc].next_byte_count <= next_byte_count;
        last_cpl[vc].next_lower_address <= next_lower_address;
        last_cpl[vc].length <= length;
        last_cpl[vc].hdr_dw <= head.hdr_dw;
      end
    end
  end

  // events and status
  always_ff @(posedge ingress_clk) begin
    if (!rst_core_n) begin
      ev_tlp_in <= 1'b0;
      ev_error <= '0;
    end else begin
      ev_tlp_in <= admit;
      ev_error <= error;
    end
  end

  // a start beat accepted before a pending change took effect can still be admitted with the old values, so it
  // keeps the drain from ending
  assign early_start = (in_valid && in_beat.sop && !in_beat.pending)
                       || (from_skid && skid[skid_read].sop && !skid[skid_read].pending)
                       || (skid_count[1] && skid[!skid_read].sop && !skid[!skid_read].pending);

  assign ingress_idle = (left == 7'd0) && !write_valid && !(cfg_pending && early_start);

  // a write presented next cycle
  assign write_coming = wr_valid | {{3{load_vc1}}, {3{load_vc0}}};

  // open flag
  always_ff @(posedge clk) begin
    ingress_open <= !rst_next_n || !rst_core_n || accept || in_valid || from_skid || pad || write_valid
                    || grant_coming || release_coming;
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_core_n || in_valid || emit || load_vc0 || load_vc1 || load_start || write_valid
                      || ({BEAT_DW{skid_busy_next}} != data_from_skid) || ({BEAT_DW{slot_next}} != data_slot)
                      || (skid_count_next != skid_count) || (slot_next != skid_read) || skid_push
                      || (skid_busy_next == ready) || |space_moves
                      || ({open_next, left_next, pad_next, discard_next, late_next} != {open, left, pad, discard, late})
                      || (admit != ev_tlp_in) || (error != ev_error) || (cfg_apply && from_skid);

  ingress_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !ingress_open));

endmodule
