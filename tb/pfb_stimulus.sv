`timescale 1ns / 1ps

package pfb_stimulus_pkg;

  import pfb_model_pkg::*;

  typedef struct packed {
    logic [511:0] data;
    logic sop;
    logic eop;
    logic [3:0] end_dw;
  } beat_t;

  class tlp_job;
    int id;
    int kind;
    int tc;
    int hdr_dw;
    bit ignore_room;
    beat_t beats[$];
  endclass

  // register accesses for the AXI4-Lite master
  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_CREDIT = 2;
  localparam int CHECK_POLL = 3;

  class axi_access;
    int ticket;
    bit write;
    bit address_only;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int check;
    logic [31:0] expected;
    logic [31:0] mask;
    int vc;
    int field;
    string note;
    int polls;
    int waited;
    bit address_done;
    bit data_done;
    bit response_done;
    bit abandoned;
    longint address_edge;
    longint data_edge;
    longint response_edge;
    logic [31:0] result;
  endclass

  // TLPs as the switch core would send them, as methods so that the test code stays small
  class tlp_factory;
    pfb_model model;
    int unsigned state;
    int job_next;
    int tag_next;

    function new(pfb_model m, int seed);
      model = m;
      state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
      if (state == 0)
        state = 1;
      job_next = 1;
      tag_next = 0;
    endfunction

    function int unsigned rnd();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    // the header length rides in DW0[17:15], bits the bridge passes through, so that the FDI monitor can frame TLPs
    function dword_t header_dw0(logic [7:0] tlp_type, int tc, bit ido, bit ro, int hdr_dw, int length, bit ep = 0,
                                bit ns = 0);
      dword_t w;
      w = '0;
      w[31:24] = tlp_type;
      w[22:20] = 3'(tc);
      w[18] = ido;
      w[17:15] = 3'(hdr_dw - 3);
      w[14] = ep;
      w[13] = ro;
      w[12] = ns;
      w[9:0] = 10'(length);
      return w;
    endfunction

    function tlp_job make_job(ref dword_t dw[$], input int hdr_dw);
      tlp_job job;
      beat_t beat;
      int beats;
      job = new;
      job.id = job_next++;
      job.kind = model.kind_of_type(dw[0][31:24]);
      job.tc = int'(dw[0][22:20]);
      job.hdr_dw = hdr_dw;
      job.ignore_room = 0;
      beats = (dw.size() + 15) / 16;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int d = 0; d < 16; d++)
          if (16 * b + d < dw.size())
            beat.data[32*d +: 32] = dw[16*b + d];
        beat.sop = (b == 0);
        beat.eop = (b == beats - 1);
        beat.end_dw = (b == beats - 1) ? 4'((dw.size() - 1) % 16) : 4'h0;
        job.beats.push_back(beat);
      end
      return job;
    endfunction

    function tlp_job request(logic [7:0] tlp_type, int tc, int length, logic [15:0] source, bit ido = 0,
                             int hdr_dw = 0);
      dword_t dw[$];
      int payload;
      if (hdr_dw == 0)
        hdr_dw = (tlp_type[5] || tlp_type == 8'h7B) ? 4 : 3;
      payload = tlp_type[6] ? ((length == 0) ? 1024 : length) : 0;
      dw.push_back(header_dw0(tlp_type, tc, ido, 1'b0, hdr_dw, tlp_type[6] ? length : 1));
      dw.push_back({source, 8'(tag_next++), 8'hFF});
      dw.push_back({8'hA0, 24'(job_next)});
      for (int i = 3; i < hdr_dw; i++)
        dw.push_back(rnd());
      for (int i = 0; i < payload; i++)
        dw.push_back(rnd());
      return make_job(dw, hdr_dw);
    endfunction

    function tlp_job completion(int tc, int length, int byte_count, int lower_address, logic [15:0] completer,
                                logic [15:0] requester, int tag, bit with_data = 1, bit ro = 0, bit ido = 0,
                                int hdr_dw = 3, bit locked = 0, bit ep = 0, logic [2:0] status = 3'b000, bit ns = 0);
      dword_t dw[$];
      logic [7:0] tlp_type;
      tlp_type = {1'b0, with_data, 4'b0010, 1'b1, locked};
      dw.push_back(header_dw0(tlp_type, tc, ido, ro, hdr_dw, with_data ? length : 1, ep, ns));
      dw.push_back({completer, status, 1'b0, 12'(byte_count)});
      dw.push_back({requester, 8'(tag), 1'b0, 7'(lower_address)});
      for (int i = 3; i < hdr_dw; i++)
        dw.push_back(rnd());
      if (with_data)
        for (int i = 0; i < ((length == 0) ? 1024 : length); i++)
          dw.push_back(rnd());
      return make_job(dw, hdr_dw);
    endfunction

    function int tc_for_vc(int vc);
      for (int tc = 0; tc < 8; tc++)
        if (int'(model.cfg.tc_vc_map[tc]) == vc)
          return tc;
      model.fail($sformatf("no traffic class maps to VC%0d", vc));
      return 0;
    endfunction

    // the k-th traffic class, counted round, that maps to a VC
    function int tc_of(int vc, int k);
      int tcs[$];
      for (int tc = 0; tc < 8; tc++)
        if (int'(model.cfg.tc_vc_map[tc]) == vc)
          tcs.push_back(tc);
      if (tcs.size() == 0)
        model.fail($sformatf("no traffic class maps to VC%0d", vc));
      return tcs[k % tcs.size()];
    endfunction

    function tlp_job small_tlp(int kind, int vc, logic [15:0] source = 16'h0100);
      int tc;
      tc = tc_for_vc(vc);
      if (kind == KIND_P)
        return request(8'h40, tc, 1, source);
      if (kind == KIND_NP)
        return request(8'h03, tc, 1, source);
      return completion(tc, 1, 4, 0, source, 16'h0042, range(0, 255));
    endfunction

    // early end: the end marker on beat `last` of a TLP that the header makes longer
    function tlp_job cut_short(tlp_job job, int last);
      while (job.beats.size() > last + 1)
        void'(job.beats.pop_back());
      job.beats[last].eop = 1'b1;
      job.beats[last].end_dw = 4'hF;
      return job;
    endfunction

    // P and NP payloads stay within the MPS in force, as the switch core sends them
    function tlp_job random_tlp();
      int choice;
      int tc;
      int length;
      int la;
      choice = range(0, 99);
      tc = range(0, 7);
      if (choice < 25)
        return request((range(0, 1) == 1) ? 8'h60 : 8'h40, tc, range(1, model.cfg.mps / 4), 16'(range(0, 3) << 8), 0,
                       range(0, 3) == 0 ? range(4, 8) : 0);
      if (choice < 30)
        return request((range(0, 1) == 1) ? 8'h70 : 8'h30, tc, range(1, 16), 16'h0100);
      if (choice < 45)
        return request((range(0, 1) == 1) ? 8'h20 : 8'h03, tc, 1, 16'(range(0, 3) << 8), range(0, 1) == 1);
      if (choice < 52)
        return request((range(0, 1) == 1) ? 8'h7B : 8'h5B, tc, range(1, model.cfg.mps / 4), 16'(range(0, 3) << 8),
                       range(0, 1) == 1);
      length = range(1, 300);
      la = range(0, 127);
      return completion(tc, length, 4 * length - (la & 3) + 4 * range(0, 4), la, 16'(range(0, 3) << 8), 16'h0100,
                        range(0, 255), range(0, 15) != 0, range(0, 3) == 0, range(0, 3) == 0, range(3, 8), 0,
                        range(0, 7) == 0, (range(0, 7) == 0) ? 3'b001 : 3'b000);
    endfunction
  endclass

  // what the test code waits for
  localparam int UNTIL_JOB = 0;
  localparam int UNTIL_IDLE = 1;
  localparam int UNTIL_SENT = 2;
  localparam int UNTIL_AXI = 3;
  localparam int UNTIL_ACK = 4;
  localparam int UNTIL_NO_ACK = 5;
  localparam int UNTIL_MID_FLIT = 6;
  localparam int UNTIL_MOVED = 7;
  localparam int UNTIL_BOTH_VALID = 8;
  localparam int UNTIL_QUIET = 9;
  localparam int UNTIL_P_OUT = 10;
  localparam int UNTIL_CORE_RESET = 11;
  localparam int UNTIL_CORE_RUN = 12;
  localparam int UNTIL_AXI_RESET = 13;
  localparam int UNTIL_CREDITS_BACK = 14;
  localparam int UNTIL_JOBS_OUT = 15;
  localparam int UNTIL_ACLK_EDGE = 16;
  localparam int UNTIL_IDLE_HELD = 17;
  localparam int UNTIL_ACCEPT = 18;

  // bench state shared by the drivers, the monitor and the test code
  class bench_view;
    pfb_model model;
    string test_name;
    string case_name;
    longint cycle;
    tlp_job jobs[$];
    tlp_job current;
    bit credit_hold[2][4];
    int credit_owed[2][4];
    bit axi_done[int];
    int watched[$];

    // port samples at the last rising clk edge
    bit stallack;
    bit fdi_valid;
    bit tlp_valid;
    int valid_low_run;
    int sending_run;
    int quiet_run;
    int rst_low_edges;
    int rst_high_edges;
    int arst_low_edges;
    bit aclk_edge;
    bit accepted;

    function new(pfb_model m);
      model = m;
      clear_owed();
      for (int v = 0; v < 2; v++)
        for (int t = 0; t < 4; t++)
          credit_hold[v][t] = 0;
    endfunction

    function void fail(string msg);
      $display("BENCH FAIL %s (cycle %0d, test %s, case %s)", msg, cycle, test_name, case_name);
      $finish;
    endfunction

    function void clear_owed();
      for (int v = 0; v < 2; v++)
        for (int t = 0; t < 4; t++)
          credit_owed[v][t] = 0;
    endfunction

    function bit core_empty();
      return jobs.size() == 0 && current == null;
    endfunction

    function bit returns_settled();
      if (model.returns_due.size() > 0 || model.flit_returns.size() > 0)
        return 0;
      for (int v = 0; v < 2; v++)
        for (int t = 0; t < 4; t++)
          if (!credit_hold[v][t] && credit_owed[v][t] > 0)
            return 0;
      return 1;
    endfunction

    // TLPs that a flush may have taken count as gone once the link has sent nothing for a while
    function bit idle();
      return core_empty() && (model.idle() || (model.only_droppable() && valid_low_run >= 40 && sending_run >= 40)) &&
             valid_low_run >= 8 && model.flit_beat == 0 && returns_settled();
    endfunction

    function int jobs_out();
      int n;
      n = 0;
      foreach (watched[i])
        if (model.job_done.exists(watched[i]))
          n++;
      return n;
    endfunction

    function bit met(int what, longint arg);
      case (what)
        UNTIL_JOB: return model.job_done.exists(int'(arg));
        UNTIL_IDLE: return idle();
        UNTIL_SENT: return core_empty();
        UNTIL_AXI: return axi_done.exists(int'(arg));
        UNTIL_ACK: return stallack;
        UNTIL_NO_ACK: return !stallack;
        UNTIL_MID_FLIT: return model.flit_beat == 2 && model.in_tlp && fdi_valid;
        UNTIL_MOVED: return model.beats_moved >= arg;
        UNTIL_BOTH_VALID: return tlp_valid && fdi_valid;
        UNTIL_QUIET: return quiet_run >= arg;
        UNTIL_P_OUT: return model.out_count_queue[0] + model.out_count_queue[3] >= arg;
        UNTIL_CORE_RESET: return rst_low_edges >= arg;
        UNTIL_CORE_RUN: return rst_high_edges >= arg;
        UNTIL_AXI_RESET: return arst_low_edges >= arg;
        UNTIL_CREDITS_BACK: return returns_settled();
        UNTIL_JOBS_OUT: return jobs_out() >= arg;
        UNTIL_ACLK_EDGE: return aclk_edge;
        UNTIL_IDLE_HELD: return core_empty() && model.idle() && valid_low_run >= 8 && model.flit_beat == 0;
        UNTIL_ACCEPT: return accepted;
        default: return 1;
      endcase
    endfunction

    function void timeout(int what, longint arg, int limit, string note);
      if (what == UNTIL_IDLE)
        $display("idle wait: switch core %0d, model pending %0d, FDI quiet %0d cycles, flit beat %0d, returns settled %0d",
                 jobs.size(), model.pending_count(), valid_low_run, model.flit_beat, returns_settled());
      if (what == UNTIL_IDLE)
        for (int q = 0; q < 6; q++)
          if (model.pending_in(q) > 0)
            $display("  queue %0d: %0d TLPs, head job %0d piece %0d, droppable %0d", q, model.pending_in(q),
                     model.pending[q].items[0].job, model.pending[q].items[0].next_piece,
                     model.pending[q].items[0].droppable);
      if (what == UNTIL_JOB)
        fail($sformatf("%s: job %0d not sent within %0d cycles", note, arg, limit));
      fail($sformatf("%s: not reached within %0d cycles", note, limit));
    endfunction
  endclass

  // AXI4-Lite master: the test code queues accesses, a process in the bench drives them
  class axi_master;
    pfb_model model;
    bench_view view;
    axi_access write_queue[$];
    axi_access read_queue[$];
    axi_access write_active;
    axi_access read_active;
    axi_access record[int];
    int ticket_next;
    bit abandon;
    bit hold_responses;

    function new(pfb_model m, bench_view v);
      model = m;
      view = v;
      ticket_next = 1;
    endfunction

    function axi_access make(bit write, logic [11:0] address, string note);
      axi_access a;
      a = new;
      a.ticket = ticket_next++;
      a.write = write;
      a.address = address;
      a.strobe = 4'hF;
      a.check = CHECK_NONE;
      a.mask = 32'hFFFF_FFFF;
      a.note = note;
      record[a.ticket] = a;
      return a;
    endfunction

    function int write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_access a;
      a = make(1, address, "write");
      a.data = data;
      a.strobe = strobe;
      write_queue.push_back(a);
      return a.ticket;
    endfunction

    // the address alone, leaving the write half done
    function int write_address(logic [11:0] address);
      axi_access a;
      a = make(1, address, "write address");
      a.address_only = 1;
      write_queue.push_back(a);
      return a.ticket;
    endfunction

    function int read(logic [11:0] address);
      axi_access a;
      a = make(0, address, "read");
      read_queue.push_back(a);
      return a.ticket;
    endfunction

    function int expect_value(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string note);
      axi_access a;
      a = make(0, address, note);
      a.check = CHECK_VALUE;
      a.expected = expected;
      a.mask = mask;
      read_queue.push_back(a);
      return a.ticket;
    endfunction

    // read again until the masked value is reached
    function int poll(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string note);
      axi_access a;
      a = make(0, address, note);
      a.check = CHECK_POLL;
      a.expected = expected;
      a.mask = mask;
      read_queue.push_back(a);
      return a.ticket;
    endfunction

    // the four credit counter registers against the model, returning the last ticket
    function int credit_check(logic [11:0] base, string note);
      axi_access a;
      for (int v = 0; v < 2; v++) begin
        for (int f = 0; f < 2; f++) begin
          a = make(0, base + 12'(8 * v + 4 * f), note);
          a.check = CHECK_CREDIT;
          a.vc = v;
          a.field = f;
          read_queue.push_back(a);
        end
      end
      return a.ticket;
    endfunction

    function logic [31:0] result(int ticket);
      return record[ticket].result;
    endfunction

    // a read response: 1 when the access is complete, 0 when a poll must read again
    function bit read_done(axi_access a);
      int value;
      case (a.check)
        CHECK_VALUE:
          if ((a.result & a.mask) !== (a.expected & a.mask))
            view.fail($sformatf("%s: register %03h reads %08h, expected %08h", a.note, a.address, a.result,
                                a.expected));
        CHECK_POLL: begin
          if ((a.result & a.mask) !== (a.expected & a.mask)) begin
            if (++a.polls > 400)
              view.fail($sformatf("%s: register %03h stays at %08h", a.note, a.address, a.result));
            a.response_done = 0;
            a.address_done = 0;
            return 0;
          end
        end
        CHECK_CREDIT:
          for (int t = 0; t < 4; t++) begin
            if ((t == CRD_DATA) != (a.field == 1))
              continue;
            value = (t == CRD_DATA) ? int'(a.result[11:0]) : int'(a.result[8*t +: 8]);
            if (model.limit[a.vc][t] != 0 && value != model.avail(a.vc, t))
              view.fail($sformatf("%s: VC%0d %s credits available %0d, expected %0d", a.note, a.vc,
                                  model.credit_name(t), value, model.avail(a.vc, t)));
            if (model.limit[a.vc][t] == 0 && value != 0)
              view.fail($sformatf("%s: VC%0d %s counter reads %0d with an infinite limit", a.note, a.vc,
                                  model.credit_name(t), value));
          end
        default: ;
      endcase
      view.axi_done[a.ticket] = 1;
      return 1;
    endfunction

    function void write_done(axi_access a);
      if (a.address[11:2] == 10'h003 && a.strobe[0] && !a.address_only)
        model.loss_limit = int'(a.data[3:0]);
      view.axi_done[a.ticket] = 1;
    endfunction

    // the master gives up every access, as on its own reset
    function void abandon_all();
      if (write_active != null) begin
        write_active.abandoned = 1;
        view.axi_done[write_active.ticket] = 1;
      end
      if (read_active != null) begin
        read_active.abandoned = 1;
        view.axi_done[read_active.ticket] = 1;
      end
      write_active = null;
      read_active = null;
      write_queue.delete();
      read_queue.delete();
      abandon = 0;
    endfunction
  endclass

endpackage
