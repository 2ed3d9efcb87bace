`timescale 1ns / 1ps

package pfb_model_pkg;

  typedef logic [31:0] dword_t;

  localparam int KIND_P = 0;
  localparam int KIND_NP = 1;
  localparam int KIND_CPL = 2;

  localparam int CRD_PH = 0;
  localparam int CRD_NPH = 1;
  localparam int CRD_CPLH = 2;
  localparam int CRD_DATA = 3;

  localparam int ERR_EARLY_END = 0;
  localparam int ERR_LATE_END = 1;
  localparam int ERR_START_IN_TLP = 2;
  localparam int ERR_BAD_HEADER = 3;
  localparam int ERR_FLIT_DROPPED = 4;

  // cycles from a pick to the start of its TLP on FDI that the bench allows on a link that sends
  localparam int PASS_WINDOW = 16;

  // acceptance cycle of a beat that the west pins have not taken yet
  localparam longint NOT_ACCEPTED = 64'h4000_0000_0000_0000;

  // what a pending-field write did when it took effect
  localparam int WRITE_NONE = 0;
  localparam int WRITE_REPLACED = 1;
  localparam int WRITE_AT_APPLY = 2;
  localparam int WRITE_NEW_DRAIN = 3;

  // configuration that ingress applies to a TLP at admission
  class bridge_config;
    int mps = 128;
    int rcb = 64;
    bit merge_en = 0;
    logic [7:0] tc_vc_map = 8'h00;

    function bridge_config copy();
      bridge_config c;
      c = new;
      c.mps = mps;
      c.rcb = rcb;
      c.merge_en = merge_en;
      c.tc_vc_map = tc_vc_map;
      return c;
    endfunction
  endclass

  // one admitted TLP as the header's length defines it
  class tlp_record;
    int job;
    int serial;
    int queue;
    int vc;
    int kind;
    int hdr_dw;
    bit has_data;
    int payload_dw;
    int total_dw;
    dword_t dw[];
    int filled;
    bit complete;
    bridge_config cfg;
    int p_required;
    bit p_between;
    int epoch;
    longint accept_cycle;
    longint beat_cycle[$];
    int tc;
    int source;
    bit relaxed;
    bit ido;
    bit pre_edge;
    bit from_held;
    bit passing;
    longint pass_cycle;
    int pieces;
    int next_piece;
    bit droppable;
  endclass

  class record_list;
    tlp_record items[$];
  endclass

  class config_due;
    bit map_register;
    logic [31:0] data;
    logic [3:0] strobe;
    longint at_edge;
  endclass

  class credit_due;
    longint cycle;
    int vc;
    int amount[4];
  endclass

  class pfb_model;

    // configuration in force, and a written one that waits for the drain
    bridge_config cfg;
    bridge_config cfg_next;
    bit cfg_pending;
    longint take_edge;
    longint edge_now;
    config_due writes_due[$];
    bit empty_before;
    int write_outcome;
    tlp_record held[$];
    int kind_on_fdi;
    int limit_reg[2][4];
    int limit[2][4];
    int outstanding[2][4];
    int max_outstanding[2][4];
    bit kept;
    int loss_limit;

    // queues of admitted TLPs, oldest first
    record_list pending[6];
    int serial_next;
    int epoch;
    int p_admitted[2];
    int p_issued[2];
    int last_p_by_source[int];
    bit p_since_cpl[6];

    // ingress emulation
    tlp_record open_tlp;
    bit discard_to_end;
    int error_events;
    logic [4:0] error_bits;
    int admitted_count;

    // output statistics
    int out_count;
    int out_count_queue[6];
    int merged_count;
    int piece_count;
    int dropped_count;
    int flit_count;
    longint tlp_dw_moved;
    longint beats_moved;
    bit drop_mode;
    int worst_latency;
    int latency_samples;

    // jobs seen at the output
    bit trace;
    bit job_done[int];
    // jobs retired without leaving FDI whole, taken by a drop
    bit job_dropped[int];
    int job_out_seq[int];
    int job_vc[int];
    longint job_out_cycle[int];
    int job_out_position[int];
    int out_start_dw;
    longint job_last_cycle[int];
    int job_out_dw[int];
    bit job_merged[int];
    bit measure_job[int];
    bit contiguous_job[int];
    bit record_vcs;
    int vc_sequence[$];

    // flit parser
    int flit_beat;
    bit in_tlp;
    tlp_record source_first[$];
    tlp_record source_second[$];
    int source_piece[$];
    dword_t out_dw[$];
    int out_expected_dw;
    longint out_first_cycle;
    longint out_last_cycle;
    int out_beats;
    longint current_cycle;

    // credit returns due after the flit that carried the TLP
    credit_due flit_returns[$];
    credit_due returns_due[$];
    int return_delay;

    // receive block that frees the data credits of an NP only behind a later P of its VC
    bit np_data_after_p;
    int np_data_held[2];

    // name of the case whose contiguous jobs are checked
    string contiguous_case;

    // one TLP that a test case expects on FDI with exactly these DWs, told apart by its DW0
    dword_t watch_dw[$];
    string watch_note;

    function new();
      cfg = new;
      foreach (pending[i]) pending[i] = new;
      return_delay = 12;
      clear_all();
    endfunction

    function void fail(string msg);
      $display("BENCH FAIL %s", msg);
      $finish;
    endfunction

    function void clear_all();
      cfg = new;
      foreach (pending[i]) begin
        record_list l;
        l = pending[i];
        l.items.delete();
      end
      for (int v = 0; v < 2; v++) begin
        for (int t = 0; t < 4; t++) begin
          limit_reg[v][t] = 0;
          limit[v][t] = 0;
          outstanding[v][t] = 0;
        end
        p_admitted[v] = 0;
        p_issued[v] = 0;
        np_data_held[v] = 0;
      end
      cfg_next = null;
      cfg_pending = 0;
      take_edge = 0;
      writes_due.delete();
      empty_before = 0;
      write_outcome = WRITE_NONE;
      held.delete();
      kind_on_fdi = -1;
      kept = 0;
      loss_limit = 4;
      last_p_by_source.delete();
      foreach (p_since_cpl[i]) p_since_cpl[i] = 0;
      open_tlp = null;
      discard_to_end = 0;
      error_events = 0;
      error_bits = '0;
      admitted_count = 0;
      out_count = 0;
      merged_count = 0;
      piece_count = 0;
      dropped_count = 0;
      flit_count = 0;
      drop_mode = 0;
      epoch = 0;
      parser_reset();
      flit_returns.delete();
      returns_due.delete();
    endfunction

    // core reset: queues, credits, registers and counters start again
    function void core_reset();
      clear_all();
    endfunction

    function void parser_reset();
      flit_beat = 0;
      in_tlp = 0;
      source_first.delete();
      source_second.delete();
      source_piece.delete();
      out_dw.delete();
      out_expected_dw = 0;
      out_beats = 0;
    endfunction

    function int queue_of(int kind, int tc);
      return 3 * int'(admission_config(kind).tc_vc_map[tc]) + kind;
    endfunction

    function int kind_of_type(logic [7:0] tlp_type);
      if (tlp_type == 8'h0A || tlp_type == 8'h4A || tlp_type == 8'h0B || tlp_type == 8'h4B)
        return KIND_CPL;
      if (tlp_type == 8'h40 || tlp_type == 8'h60)
        return KIND_P;
      if (tlp_type[7:4] == 4'h3 && tlp_type[3] == 1'b0)
        return KIND_P;
      if (tlp_type[7:4] == 4'h7 && tlp_type[3] == 1'b0)
        return KIND_P;
      return KIND_NP;
    endfunction

    // A write to CTRL or TC_VC_MAP sets STATUS[0] at the edge after its last transfer. A start beat accepted
    // up to that edge takes the old values. A later one is held until the bridge is empty and takes the new
    // values, except that while an NP is queued (admitted and not yet picked) a CPL passes, and a P passes
    // when no P is queued. A pick is seen only when its TLP starts on FDI, so the model counts a TLP as
    // queued until then; start_tlp rejects a pass that this could have decided wrongly.
    function void config_write(bit map_register, logic [31:0] data, logic [3:0] strobe, longint at_edge);
      config_due w;
      w = new;
      w.map_register = map_register;
      w.data = data;
      w.strobe = strobe;
      w.at_edge = at_edge;
      writes_due.push_back(w);
    endfunction

    // A write that takes effect while the values are pending replaces them. The values apply at the end of
    // the first cycle in which the bridge is empty, which begins with the edge at which the last beat of the
    // last flit moves. A write that takes effect at the edge of an apply starts the next drain after the
    // earlier values apply, and the start beats held for the first drain are then early starts of the next.
    function void config_edge(longint at_edge);
      config_due w;
      bridge_config c;
      record_list l;
      bit applied;
      edge_now = at_edge;
      applied = 0;
      if (cfg_pending && at_edge > take_edge && empty_before) begin
        cfg = cfg_next;
        cfg_next = null;
        cfg_pending = 0;
        epoch++;
        applied = 1;
        while (held.size() > 0) begin
          held[0].from_held = 1;
          admit(held.pop_front(), cfg, epoch);
        end
      end
      while (writes_due.size() > 0 && writes_due[0].at_edge <= at_edge) begin
        w = writes_due.pop_front();
        if (w.strobe == 4'h0)
          continue;
        c = cfg_pending ? cfg_next.copy() : cfg.copy();
        if (w.map_register) begin
          if (w.strobe[0])
            c.tc_vc_map = w.data[7:0];
        end else begin
          if (w.strobe[0]) begin
            c.mps = (w.data[1:0] == 2'd0) ? 128 : (w.data[1:0] == 2'd1) ? 256 : 512;
            c.rcb = w.data[4] ? 128 : 64;
          end
          if (w.strobe[1])
            c.merge_en = w.data[8];
        end
        cfg_next = c;
        write_outcome = cfg_pending ? WRITE_REPLACED : applied ? WRITE_AT_APPLY : WRITE_NEW_DRAIN;
        if (cfg_pending)
          continue;
        cfg_pending = 1;
        take_edge = at_edge;
        for (int q = 0; q < 6; q++) begin
          l = pending[q];
          foreach (l.items[i])
            if (l.items[i].from_held && l.items[i].epoch == epoch)
              l.items[i].pre_edge = 1;
        end
      end
    endfunction

    // the emptiness that the apply at the next edge sees
    function void config_tick(longint at_edge);
      empty_before = !old_traffic() && flit_beat == 0;
    endfunction

    // admitted under the values in force and not yet sent, so the bridge is not empty
    function bit old_traffic();
      record_list l;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        foreach (l.items[i])
          if (l.items[i].epoch == epoch && !l.items[i].droppable)
            return 1;
      end
      return in_tlp || (open_tlp != null && open_tlp.cfg != null && open_tlp.epoch == epoch);
    endfunction

    // TLPs of one class admitted and not yet started on FDI
    function int unstarted(int kind);
      record_list l;
      int n;
      n = (in_tlp && kind_on_fdi == kind) ? -1 : 0;
      for (int q = kind; q < 6; q += 3) begin
        l = pending[q];
        foreach (l.items[i])
          if (!l.items[i].droppable)
            n++;
      end
      return n;
    endfunction

    // a start beat accepted up to the edge of the write may still wait in the ingress until its TLP leaves
    function bit pre_edge_waiting();
      record_list l;
      if (!cfg_pending)
        return 0;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        foreach (l.items[i])
          if (l.items[i].pre_edge && !l.items[i].droppable)
            return 1;
      end
      return open_tlp != null && open_tlp.pre_edge;
    endfunction

    // the held start beats in order, as far as the drain lets each pass
    function void resolve_held();
      tlp_record r;
      while (cfg_pending && held.size() > 0) begin
        r = held[0];
        if (r.kind == KIND_NP || unstarted(KIND_NP) == 0 || (r.kind == KIND_P && unstarted(KIND_P) > 0))
          return;
        void'(held.pop_front());
        r.passing = 1;
        r.pass_cycle = current_cycle;
        admit(r, cfg, epoch);
      end
    endfunction

    function bridge_config admission_config(int kind);
      if (cfg_pending && kind == KIND_NP)
        return cfg_next;
      return cfg;
    endfunction

    function void set_limit_reg(int vc, int ph, int nph, int cplh, int data);
      limit_reg[vc][CRD_PH] = ph;
      limit_reg[vc][CRD_NPH] = nph;
      limit_reg[vc][CRD_CPLH] = cplh;
      limit_reg[vc][CRD_DATA] = data;
    endfunction

    function void credit_reload();
      for (int v = 0; v < 2; v++) begin
        for (int t = 0; t < 4; t++) begin
          limit[v][t] = limit_reg[v][t];
          outstanding[v][t] = 0;
        end
      end
      kept = 1;
      flit_returns.delete();
      returns_due.delete();
      np_data_held = '{0, 0};
    endfunction

    // a core reset, a flush or a link-loss state: returns are ignored until the next reload
    function void credits_lost();
      kept = 0;
      flit_returns.delete();
      returns_due.delete();
      np_data_held = '{0, 0};
    endfunction

    function void credit_return(int vc, int ph, int nph, int cplh, int data);
      int amount[4];
      if (!kept)
        return;
      amount[CRD_PH] = ph;
      amount[CRD_NPH] = nph;
      amount[CRD_CPLH] = cplh;
      amount[CRD_DATA] = data;
      for (int t = 0; t < 4; t++) begin
        outstanding[vc][t] -= amount[t];
        if (outstanding[vc][t] < 0)
          outstanding[vc][t] = 0;
      end
    endfunction

    function int avail(int vc, int t);
      return limit[vc][t] - outstanding[vc][t];
    endfunction

    // ingress rules: the header's length governs
    function void error_event(int bit_index);
      error_events++;
      error_bits[bit_index] = 1'b1;
    endfunction

    // the missing beats are written one a cycle from the cycle after the beat that closed the TLP
    function void close_open_padded(longint cycle);
      tlp_record r;
      r = open_tlp;
      while (r.filled < r.total_dw) begin
        r.dw[r.filled] = '0;
        r.filled++;
      end
      for (longint next = cycle + 1; r.beat_cycle.size() < (r.total_dw + 15) / 16; next++)
        r.beat_cycle.push_back(next);
      r.complete = 1;
      open_tlp = null;
    endfunction

    function void fill_from_beat(tlp_record r, logic [511:0] data);
      for (int d = 0; d < 16; d++) begin
        if (r.filled < r.total_dw) begin
          r.dw[r.filled] = data[32*d +: 32];
          r.filled++;
        end
      end
    endfunction

    // admission: the queue, the values and the ordering marks of a TLP
    function void admit(tlp_record r, bridge_config c, int e);
      record_list l;
      if (r.kind != KIND_CPL && r.has_data && r.payload_dw > c.mps / 4)
        fail($sformatf("bench error: job %0d carries %0d DW of P or NP payload above the MPS of %0d bytes", r.job,
                       r.payload_dw, c.mps));
      r.serial = serial_next++;
      r.cfg = c;
      r.epoch = e;
      r.vc = int'(c.tc_vc_map[r.tc]);
      r.queue = 3 * r.vc + r.kind;
      job_vc[r.job] = r.vc;

      // posted requests a later request or completion must wait for
      if (r.kind == KIND_P) begin
        p_admitted[r.vc]++;
        last_p_by_source[r.vc * 65536 + r.source] = p_admitted[r.vc];
        p_since_cpl[3 * r.vc + KIND_CPL] = 1;
        r.p_required = 0;
      end else if (r.kind == KIND_CPL && r.relaxed) begin
        r.p_required = 0;
      end else if (r.ido) begin
        if (last_p_by_source.exists(r.vc * 65536 + r.source))
          r.p_required = last_p_by_source[r.vc * 65536 + r.source];
        else
          r.p_required = 0;
      end else begin
        r.p_required = p_admitted[r.vc];
      end
      if (r.kind == KIND_CPL) begin
        r.p_between = p_since_cpl[r.queue];
        p_since_cpl[r.queue] = 0;
      end

      r.pieces = piece_total(r);
      admitted_count++;
      l = pending[r.queue];
      l.items.push_back(r);
    endfunction

    function void ingress_beat(int job, logic [511:0] data, bit sop, bit eop, int hdr_dw, longint cycle);
      tlp_record r;
      logic [7:0] tlp_type;
      int length;
      int kind;
      bit late_start;

      if (!sop) begin
        if (open_tlp != null) begin
          open_tlp.beat_cycle.push_back(cycle);
          fill_from_beat(open_tlp, data);
          if (open_tlp.filled == open_tlp.total_dw) begin
            open_tlp.complete = 1;
            open_tlp = null;
            discard_to_end = !eop;
            if (!eop)
              error_event(ERR_LATE_END);
          end else if (eop) begin
            error_event(ERR_EARLY_END);
            close_open_padded(cycle);
          end
        end else if (discard_to_end) begin
          discard_to_end = !eop;
        end else begin
          error_event(ERR_LATE_END);
          discard_to_end = !eop;
        end
        return;
      end

      if (open_tlp != null) begin
        error_event(ERR_START_IN_TLP);
        close_open_padded(cycle);
      end
      late_start = discard_to_end;
      discard_to_end = 0;

      tlp_type = data[31:24];
      length = int'(data[9:0]);
      if (length == 0)
        length = 1024;
      kind = kind_of_type(tlp_type);
      current_cycle = cycle;
      if (tlp_type == 8'h00 || hdr_dw < 3 || hdr_dw > 8 || (kind == KIND_NP && tlp_type[6] && length > 128)) begin
        error_event(ERR_BAD_HEADER);
        discard_to_end = !eop;
        return;
      end

      r = new;
      r.job = job;
      r.kind = kind;
      r.tc = int'(data[22:20]);
      r.hdr_dw = hdr_dw;
      r.has_data = tlp_type[6];
      r.payload_dw = r.has_data ? length : 0;
      r.total_dw = r.hdr_dw + r.payload_dw;
      r.dw = new[r.total_dw];
      r.filled = 0;
      r.accept_cycle = cycle;
      // a start beat that ends a discard starts its TLP one cycle later
      r.beat_cycle.push_back(late_start ? cycle + 1 : cycle);
      r.next_piece = 0;
      r.droppable = 0;
      // requester ID of a request, completer ID of a completion: both in DW1[31:16]
      r.source = int'(data[63:48]);
      r.relaxed = data[13];
      r.ido = data[18];
      fill_from_beat(r, data);
      if (held.size() > 0 || (cfg_pending && edge_now > take_edge)) begin
        held.push_back(r);
        resolve_held();
      end else begin
        r.pre_edge = cfg_pending;
        admit(r, cfg, epoch);
      end

      if (r.filled == r.total_dw) begin
        r.complete = 1;
        discard_to_end = !eop;
        if (!eop)
          error_event(ERR_LATE_END);
      end else if (eop) begin
        open_tlp = r;
        error_event(ERR_EARLY_END);
        close_open_padded(cycle);
      end else begin
        open_tlp = r;
      end
    endfunction

    // completion shaping
    function int cpl_lower_address(tlp_record r);
      return int'(r.dw[2][6:0]);
    endfunction

    function int cpl_byte_count(tlp_record r);
      int bc;
      bc = int'(r.dw[1][11:0]);
      return (bc == 0) ? 4096 : bc;
    endfunction

    function int first_piece_dw(tlp_record r);
      int la;
      la = cpl_lower_address(r);
      return (r.cfg.mps - (la & (r.cfg.rcb - 1) & ~3)) / 4;
    endfunction

    function int piece_total(tlp_record r);
      int max_dw;
      int rest;
      max_dw = r.cfg.mps / 4;
      if (r.kind != KIND_CPL || !r.has_data || r.payload_dw <= max_dw)
        return 1;
      rest = r.payload_dw - first_piece_dw(r);
      return 1 + (rest + max_dw - 1) / max_dw;
    endfunction

    // payload DWs of a split completion ahead of a piece, and the piece's Length
    function int piece_offset(tlp_record r, int piece);
      if (piece == 0)
        return 0;
      return first_piece_dw(r) + (piece - 1) * (r.cfg.mps / 4);
    endfunction

    function int piece_length(tlp_record r, int piece);
      int length;
      if (piece == 0)
        return first_piece_dw(r);
      length = r.payload_dw - piece_offset(r, piece);
      return (length > r.cfg.mps / 4) ? r.cfg.mps / 4 : length;
    endfunction

    function void build_piece(tlp_record r, int piece, ref dword_t o[$]);
      int first_dw;
      int length;
      int offset;
      int bytes_before;
      int la;
      o.delete();
      if (r.pieces == 1) begin
        for (int i = 0; i < r.total_dw; i++)
          o.push_back(r.dw[i]);
        return;
      end
      first_dw = first_piece_dw(r);
      offset = piece_offset(r, piece);
      length = piece_length(r, piece);
      for (int i = 0; i < r.hdr_dw; i++)
        o.push_back(r.dw[i]);
      o[0][9:0] = 10'(length);
      if (piece > 0) begin
        la = cpl_lower_address(r);
        bytes_before = 4 * first_dw - (la & 3) + (piece - 1) * r.cfg.mps;
        o[1][11:0] = 12'(cpl_byte_count(r) - bytes_before);
        o[2][6:0] = 7'((la + bytes_before) % 128);
      end
      for (int i = 0; i < length; i++)
        o.push_back(r.dw[r.hdr_dw + offset + i]);
    endfunction

    function bit can_merge(tlp_record c1, tlp_record c2);
      int l1;
      int l2;
      int la1;
      if (c1.kind != KIND_CPL || c2.kind != KIND_CPL)
        return 0;
      if (!c2.cfg.merge_en || !c1.has_data || !c2.has_data)
        return 0;
      if (c1.pieces != 1 || c2.p_between || !c2.complete)
        return 0;
      if (c1.dw[0][31:24] != c2.dw[0][31:24] || c1.dw[0][22:20] != c2.dw[0][22:20])
        return 0;
      if (c1.dw[0][18] != c2.dw[0][18] || c1.dw[0][13] != c2.dw[0][13] || c1.dw[0][12] != c2.dw[0][12])
        return 0;
      if (c1.dw[0][14] || c2.dw[0][14] || c1.dw[1][15:13] != 3'b000 || c2.dw[1][15:13] != 3'b000)
        return 0;
      if (c1.dw[1][31:13] != c2.dw[1][31:13] || c1.dw[2][31:8] != c2.dw[2][31:8])
        return 0;
      l1 = c1.payload_dw;
      l2 = c2.payload_dw;
      la1 = cpl_lower_address(c1);
      if ((la1 & 3) != 0)
        return 0;
      if (cpl_byte_count(c2) != cpl_byte_count(c1) - 4 * l1)
        return 0;
      if (cpl_lower_address(c2) != (la1 + 4 * l1) % 128)
        return 0;
      if (l1 + l2 > c1.cfg.mps / 4 || c1.hdr_dw + l1 + l2 > 59)
        return 0;
      return 1;
    endfunction

    function void build_merged(tlp_record c1, tlp_record c2, ref dword_t o[$]);
      o.delete();
      for (int i = 0; i < c1.total_dw; i++)
        o.push_back(c1.dw[i]);
      o[0][9:0] = 10'(c1.payload_dw + c2.payload_dw);
      for (int i = 0; i < c2.payload_dw; i++)
        o.push_back(c2.dw[c2.hdr_dw + i]);
    endfunction

    function bit same_dw(ref dword_t a[$], ref dword_t b[$]);
      bit same;
      same = (a.size() == b.size());
      for (int i = 0; i < a.size() && same; i++)
        if (a[i] !== b[i])
          same = 0;
      return same;
    endfunction

    // Every piece or merged pair that the TLP starting on FDI with DW0 `w` can be, found by the walk of try_queue.
    // DW0 alone may leave several open.
    function void find_sources(dword_t w);
      record_list l;
      tlp_record r;
      dword_t expected;
      int index;
      int piece;
      source_first.delete();
      source_second.delete();
      source_piece.delete();
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        if (l.items.size() == 0)
          continue;
        index = 0;
        r = l.items[0];
        piece = r.next_piece;
        forever begin
          expected = r.dw[0];
          if (r.pieces > 1)
            expected[9:0] = 10'(piece_length(r, piece));
          if (expected === w) begin
            source_first.push_back(r);
            source_second.push_back(null);
            source_piece.push_back(piece);
          end
          if (piece == 0 && index + 1 < l.items.size() && can_merge(r, l.items[index + 1])) begin
            expected = r.dw[0];
            expected[9:0] = 10'(r.payload_dw + l.items[index + 1].payload_dw);
            if (expected === w) begin
              source_first.push_back(r);
              source_second.push_back(l.items[index + 1]);
              source_piece.push_back(0);
            end
          end
          if (!r.droppable)
            break;
          piece++;
          if (piece == r.pieces) begin
            index++;
            if (index >= l.items.size())
              break;
            r = l.items[index];
            piece = r.next_piece;
          end
        end
      end
    endfunction

    // cycle in which the west pins accepted the beat that holds DW `d` of a record
    function longint dw_accept(tlp_record r, int d);
      if (d / 16 < r.beat_cycle.size())
        return r.beat_cycle[d / 16];
      return NOT_ACCEPTED;
    endfunction

    // Acceptance cycle of DW `d` of the TLP on FDI, the latest over its possible sources, or -1 when none is
    // known (the TLP then fails when it ends). The header of a later piece is the one kept from the first.
    function longint output_dw_accept(int d);
      longint latest;
      longint t;
      tlp_record r;
      latest = -1;
      foreach (source_first[i]) begin
        r = source_first[i];
        if (source_second[i] != null && d >= r.total_dw)
          t = dw_accept(source_second[i], source_second[i].hdr_dw + d - r.total_dw);
        else if (r.pieces == 1 || d < r.hdr_dw)
          t = dw_accept(r, d);
        else
          t = dw_accept(r, d + piece_offset(r, source_piece[i]));
        if (t > latest)
          latest = t;
      end
      return latest;
    endfunction

    // matching an output TLP against the queue heads
    function void retire_record(int q, int count);
      record_list l;
      tlp_record r;
      l = pending[q];
      for (int i = 0; i < count; i++) begin
        r = l.items.pop_front();
        job_done[r.job] = 1;
        if (r.kind == KIND_P)
          p_issued[r.vc]++;
      end
    endfunction

    // a head may be skipped only when a link drop may have taken it
    function bit try_queue(int q, ref dword_t o[$], output tlp_record first, output bit merged);
      record_list l;
      tlp_record r;
      tlp_record r2;
      dword_t expected[$];
      int index;
      int piece;
      int skipped;
      l = pending[q];
      merged = 0;
      first = null;
      if (l.items.size() == 0)
        return 0;
      index = 0;
      r = l.items[0];
      piece = r.next_piece;
      skipped = 0;
      forever begin
        build_piece(r, piece, expected);
        if (same_dw(expected, o)) begin
          dropped_count += skipped;
          for (int i = 0; i < index; i++)
            job_dropped[l.items[i].job] = 1;
          retire_record(q, index);
          r.next_piece = piece + 1;
          if (r.next_piece == r.pieces)
            retire_record(q, 1);
          first = r;
          return 1;
        end
        if (piece == 0 && index + 1 < l.items.size()) begin
          r2 = l.items[index + 1];
          if (can_merge(r, r2)) begin
            build_merged(r, r2, expected);
            if (same_dw(expected, o)) begin
              dropped_count += skipped;
              for (int i = 0; i < index; i++)
                job_dropped[l.items[i].job] = 1;
              retire_record(q, index + 2);
              first = r;
              merged = 1;
              return 1;
            end
          end
        end
        if (!r.droppable)
          return 0;
        skipped++;
        piece++;
        if (piece == r.pieces) begin
          index++;
          if (index >= l.items.size())
            return 0;
          r = l.items[index];
          piece = r.next_piece;
        end
      end
    endfunction

    function void report_heads(ref dword_t o[$]);
      bit shown;
      record_list l;
      tlp_record r;
      dword_t expected[$];
      $display("  output TLP: %0d DW, DW0 %08h DW1 %08h DW2 %08h", o.size(), o[0],
               (o.size() > 1) ? o[1] : 32'h0, (o.size() > 2) ? o[2] : 32'h0);
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        if (l.items.size() == 0) begin
          $display("  queue %0d: empty", q);
        end else begin
          r = l.items[0];
          build_piece(r, r.next_piece, expected);
          $display("  queue %0d head: job %0d piece %0d/%0d, %0d DW, DW0 %08h DW1 %08h DW2 %08h", q, r.job,
                   r.next_piece, r.pieces, expected.size(), expected[0], expected[1], expected[2]);
          shown = 0;
          for (int i = 0; i < expected.size() && i < o.size(); i++) begin
            if (!shown && expected[i] !== o[i]) begin
              $display("    first difference at DW %0d: expected %08h, got %08h", i, expected[i], o[i]);
              shown = 1;
            end
          end
        end
      end
    endfunction

    function void watch(dword_t expected[$], string note);
      watch_dw = expected;
      watch_note = note;
    endfunction

    function void check_watched(ref dword_t o[$]);
      int first;
      int last;
      int zero;
      first = -1;
      last = -1;
      zero = 0;
      for (int i = 0; i < watch_dw.size(); i++) begin
        if (i >= o.size() || o[i] !== watch_dw[i]) begin
          if (first < 0)
            first = i;
          last = i;
          if (i < o.size() && o[i] === 32'h0)
            zero++;
        end
      end
      if (o.size() != watch_dw.size())
        fail($sformatf("%s: the TLP leaves FDI with %0d DW, expected %0d", watch_note, o.size(), watch_dw.size()));
      if (first >= 0)
        fail($sformatf("%s: DW %0d to %0d of the %0d-DW TLP differ on FDI from what was accepted (%0d of them zero) at cycle %0d",
                       watch_note, first, last, o.size(), zero, current_cycle));
      watch_dw.delete();
    endfunction

    function void output_tlp(ref dword_t o[$], longint first_cycle, longint last_cycle, int beats);
      tlp_record r;
      bit merged;
      int found;
      int kind;
      int vc;
      int need[4];
      credit_due due;
      record_list l;

      if (watch_dw.size() > 0 && o[0] === watch_dw[0])
        check_watched(o);
      found = -1;
      for (int q = 0; q < 6 && found < 0; q++) begin
        if (try_queue(q, o, r, merged))
          found = q;
      end
      if (found < 0) begin
        $display("BENCH FAIL TLP on FDI at cycle %0d matches no queue head", first_cycle);
        report_heads(o);
        $finish;
        return;
      end

      kind = r.kind;
      vc = r.vc;

      // ordering between the queues of a VC
      if (kind != KIND_P && p_issued[vc] < r.p_required && drop_mode) begin
        l = pending[3 * vc + KIND_P];
        while (p_issued[vc] < r.p_required && l.items.size() > 0 && l.items[0].droppable) begin
          dropped_count++;
          job_dropped[l.items[0].job] = 1;
          retire_record(3 * vc + KIND_P, 1);
        end
      end
      if (kind != KIND_P && p_issued[vc] < r.p_required)
        fail($sformatf("ordering: job %0d (queue %0d) sent at cycle %0d before the posted request it waits for (%0d of %0d issued)",
                       r.job, found, first_cycle, p_issued[vc], r.p_required));

      // no TLP admitted under a newer configuration passes an older one
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        if (l.items.size() > 0 && l.items[0].epoch < r.epoch && !l.items[0].droppable)
          fail($sformatf("job %0d admitted after a configuration write was sent before job %0d admitted ahead of it",
                         r.job, l.items[0].job));
      end

      // credit use
      need[CRD_PH] = (kind == KIND_P) ? 1 : 0;
      need[CRD_NPH] = (kind == KIND_NP) ? 1 : 0;
      need[CRD_CPLH] = (kind == KIND_CPL) ? 1 : 0;
      need[CRD_DATA] = r.has_data ? ((o[0][9:0] == 10'd0) ? 1024 : int'(o[0][9:0]) + 3) / 4 : 0;
      // NP and CPL never take the posted reserve, and only an NP head that reserved the pool takes the
      // completion reserve. It counts at most one loss a cycle, with or without another head taking data,
      // and the pick that follows its last loss reaches FDI no sooner than the 9 cycles of an empty bridge
      // after acceptance, less one for a loss counted in the pick cycle of its head
      if (limit[vc][CRD_DATA] != 0 && need[CRD_DATA] > 0 && kind != KIND_P) begin
        int reserve;
        int left;
        reserve = r.cfg.mps / 16;
        left = avail(vc, CRD_DATA) - need[CRD_DATA];
        if (left < reserve)
          fail($sformatf("data reserve: job %0d (queue %0d) at cycle %0d takes %0d of %0d available VC%0d data credits, leaving less than %0d",
                         r.job, found, first_cycle, need[CRD_DATA], avail(vc, CRD_DATA), vc, reserve));
        if (kind == KIND_NP && left < 2 * reserve &&
            first_cycle - r.accept_cycle < 8 + ((loss_limit == 0) ? 1 : loss_limit))
          fail($sformatf("data reserve: NP job %0d (queue %0d) at cycle %0d leaves %0d VC%0d data credits, below both reserves, %0d cycles after its acceptance (LOSS_LIMIT %0d)",
                         r.job, found, first_cycle, left, vc, first_cycle - r.accept_cycle, loss_limit));
      end
      for (int t = 0; t < 4; t++) begin
        outstanding[vc][t] += need[t];
        if (outstanding[vc][t] > max_outstanding[vc][t])
          max_outstanding[vc][t] = outstanding[vc][t];
        if (limit[vc][t] != 0 && outstanding[vc][t] > limit[vc][t])
          fail($sformatf("credits: job %0d at cycle %0d takes VC%0d %s credits beyond the limit %0d (%0d in use)",
                         r.job, first_cycle, vc, credit_name(t), limit[vc][t], outstanding[vc][t]));
      end
      due = new;
      due.vc = vc;
      for (int t = 0; t < 4; t++)
        due.amount[t] = need[t];
      if (np_data_after_p && kind == KIND_NP) begin
        np_data_held[vc] += due.amount[CRD_DATA];
        due.amount[CRD_DATA] = 0;
      end
      if (np_data_after_p && kind == KIND_P) begin
        due.amount[CRD_DATA] += np_data_held[vc];
        np_data_held[vc] = 0;
      end
      flit_returns.push_back(due);

      if (trace)
        $display("out: cycle %0d job %0d queue %0d piece %0d/%0d%s, %0d DW, P issued %0d of %0d", first_cycle, r.job,
                 found, merged ? 0 : r.next_piece - 1, r.pieces, merged ? " merged" : "", o.size(), p_issued[vc],
                 r.p_required);

      // statistics
      if (!job_out_seq.exists(r.job)) begin
        job_out_seq[r.job] = out_count;
        job_out_cycle[r.job] = first_cycle;
        job_out_position[r.job] = out_start_dw;
        job_out_dw[r.job] = 0;
      end
      job_last_cycle[r.job] = last_cycle;
      job_out_dw[r.job] += o.size();
      out_count++;
      out_count_queue[found]++;
      if (record_vcs)
        vc_sequence.push_back(vc);
      if (merged) begin
        merged_count++;
        job_merged[r.job] = 1;
      end
      if (r.pieces > 1)
        piece_count++;
      if (measure_job.exists(r.job) && r.next_piece <= 1) begin
        if (int'(first_cycle - r.accept_cycle) > worst_latency)
          worst_latency = int'(first_cycle - r.accept_cycle);
        latency_samples++;
        $display("latency: job %0d queue %0d %0d cycles", r.job, found, first_cycle - r.accept_cycle);
      end
      if (contiguous_job.exists(r.job) && last_cycle - first_cycle != longint'(beats) - 1)
        fail($sformatf("%sjob %0d spans %0d beats over cycles %0d to %0d: a gap inside the TLP",
                       (contiguous_case != "") ? {contiguous_case, ": "} : "", r.job, beats, first_cycle, last_cycle));
    endfunction

    function string credit_name(int t);
      case (t)
        CRD_PH: return "PH";
        CRD_NPH: return "NPH";
        CRD_CPLH: return "CPLH";
        default: return "data";
      endcase
    endfunction

    // flit format and TLP framing on FDI
    function void fdi_beat(logic [511:0] data, longint cycle);
      dword_t w;
      bit nop_seen;
      bit tlp_in_beat;
      current_cycle = cycle;
      nop_seen = 0;
      tlp_in_beat = in_tlp;
      beats_moved++;
      if (in_tlp)
        out_beats++;
      for (int d = 0; d < 16; d++) begin
        w = data[32*d +: 32];
        if (flit_beat == 3 && d >= 11) begin
          if (w != 0)
            fail($sformatf("flit trailer DW %0d is %08h at cycle %0d, must be zero", 48 + d, w, cycle));
          continue;
        end
        if (in_tlp) begin
          out_dw.push_back(w);
          tlp_dw_moved++;
          if (out_dw.size() == out_expected_dw) begin
            in_tlp = 0;
            out_last_cycle = cycle;
            output_tlp(out_dw, out_first_cycle, out_last_cycle, out_beats);
            out_dw.delete();
          end
        end else if (w == 0) begin
          if (flit_beat == 0 && d == 0)
            fail($sformatf("flit at cycle %0d starts with a NOP", cycle));
          nop_seen = 1;
        end else begin
          if (nop_seen)
            fail($sformatf("TLP starts after NOP fill inside the beat at cycle %0d", cycle));
          out_start_dw = 16 * flit_beat + d;
          start_tlp(w, cycle);
          tlp_dw_moved++;
        end
      end
      flit_beat = (flit_beat + 1) % 4;
      if (flit_beat == 0) begin
        flit_count++;
        while (flit_returns.size() > 0) begin
          credit_due due;
          due = flit_returns.pop_front();
          due.cycle = cycle + longint'(return_delay);
          returns_due.push_back(due);
        end
      end
    endfunction

    function void start_tlp(dword_t w, longint cycle);
      int hdr;
      int length;
      hdr = int'(w[17:15]) + 3;
      if (hdr > 8)
        fail($sformatf("TLP header DW0 %08h at cycle %0d carries no valid header length", w, cycle));
      length = int'(w[9:0]);
      if (length == 0)
        length = 1024;
      out_expected_dw = hdr + (w[30] ? length : 0);
      out_dw.delete();
      out_dw.push_back(w);
      out_first_cycle = cycle;
      out_beats = 1;
      in_tlp = 1;
      kind_on_fdi = kind_of_type(w[31:24]);
      find_sources(w);
      if (!cfg_pending)
        return;

      // the last queued NP picked within the window after a pass: the pass may have come after its pick
      if (kind_on_fdi == KIND_NP && unstarted(KIND_NP) == 0) begin
        record_list l;
        for (int q = 0; q < 6; q++) begin
          l = pending[q];
          foreach (l.items[i])
            if (l.items[i].passing && l.items[i].pass_cycle > cycle - PASS_WINDOW)
              fail($sformatf("bench error: job %0d passed the drain at cycle %0d, within %0d cycles of the start of the last queued NP on FDI at cycle %0d, so whether that NP was still queued is not known",
                             l.items[i].job, l.items[i].pass_cycle, PASS_WINDOW, cycle));
        end
      end
      resolve_held();
    endfunction

    // the link left Active without the stall handshake
    function void link_drop();
      record_list l;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        foreach (l.items[i])
          l.items[i].droppable = 1;
      end
      parser_reset();
      credits_lost();
      drop_mode = 1;
    endfunction

    // runs of one VC in the recorded P sequence, the first `skip` TLPs and the first and last run left out
    function string vc_run_error(int weight0, int weight1, int skip);
      int run_vc;
      int run_length;
      int runs;
      run_vc = -1;
      run_length = 0;
      runs = 0;
      for (int i = skip; i < vc_sequence.size(); i++) begin
        if (vc_sequence[i] == run_vc) begin
          run_length++;
          continue;
        end
        if (runs > 0 && run_length != ((run_vc == 0) ? weight0 : weight1))
          return $sformatf("a run of %0d VC%0d picks ends at TLP %0d, expected %0d", run_length, run_vc, i,
                           (run_vc == 0) ? weight0 : weight1);
        if (run_vc >= 0)
          runs++;
        run_vc = vc_sequence[i];
        run_length = 1;
      end
      if (runs < 6)
        return $sformatf("only %0d whole runs recorded", runs);
      return "";
    endfunction

    function bit idle();
      record_list l;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        if (l.items.size() > 0)
          return 0;
      end
      if (open_tlp != null)
        return 0;
      return !in_tlp;
    endfunction

    // every TLP still queued in the model may have been taken by a flush
    function bit only_droppable();
      record_list l;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        foreach (l.items[i])
          if (!l.items[i].droppable)
            return 0;
      end
      return open_tlp == null && !in_tlp;
    endfunction

    function int pending_in(int q);
      record_list l;
      l = pending[q];
      return l.items.size();
    endfunction

    function int pending_count();
      record_list l;
      int n;
      n = 0;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        n += l.items.size();
      end
      return n;
    endfunction

    // what never left FDI counts as dropped when a drop may have taken it
    function void final_check();
      record_list l;
      tlp_record r;
      for (int q = 0; q < 6; q++) begin
        l = pending[q];
        while (l.items.size() > 0) begin
          r = l.items[0];
          if (!r.droppable)
            fail($sformatf("job %0d (queue %0d) never left FDI", r.job, q));
          dropped_count += r.pieces - r.next_piece;
          job_dropped[r.job] = 1;
          retire_record(q, 1);
        end
      end
      if (in_tlp)
        fail("FDI stopped inside a TLP");
    endfunction

  endclass

endpackage
