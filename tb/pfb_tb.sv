`timescale 1ns / 1ps

module pfb_tb;

  import pfb_model_pkg::*;
  import pfb_stimulus_pkg::*;

  localparam logic [3:0] STATE_RESET = 4'h0;
  localparam logic [3:0] STATE_ACTIVE = 4'h1;
  localparam logic [3:0] STATE_LINKERROR = 4'hA;
  localparam logic [3:0] STATE_RETRAIN = 4'hB;
  localparam logic [3:0] STATE_DISABLED = 4'hC;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_TC_VC_MAP = 12'h004;
  localparam logic [11:0] REG_VC_WEIGHT = 12'h008;
  localparam logic [11:0] REG_LOSS_LIMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_CRD_LIMIT_HDR0 = 12'h020;
  localparam logic [11:0] REG_CRD_LIMIT_DATA0 = 12'h024;
  localparam logic [11:0] REG_CRD_LIMIT_HDR1 = 12'h028;
  localparam logic [11:0] REG_CRD_LIMIT_DATA1 = 12'h02C;
  localparam logic [11:0] REG_CRD_AVAIL_HDR0 = 12'h030;
  localparam logic [11:0] REG_CRD_AVAIL_HDR1 = 12'h038;
  localparam logic [11:0] REG_TLP_IN_COUNT = 12'h040;
  localparam logic [11:0] REG_TLP_OUT_COUNT = 12'h044;
  localparam logic [11:0] REG_FLIT_COUNT = 12'h048;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h04C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h050;

  localparam int AXI_WAIT = 400;

  // ports
  logic clk;
  logic rst_n;
  logic aclk;
  logic aresetn;
  logic tlp_valid;
  logic [511:0] tlp_data;
  logic tlp_sop;
  logic tlp_eop;
  logic [3:0] tlp_end_dw;
  logic [3:0] tlp_hdr_dw;
  logic tlp_ready;
  logic [5:0] tlp_room;
  logic [511:0] fdi_lp_data;
  logic fdi_lp_valid;
  logic fdi_lp_irdy;
  logic fdi_lp_stallack;
  logic fdi_lp_linkerror;
  logic fdi_pl_trdy;
  logic fdi_pl_stallreq;
  logic [3:0] fdi_pl_state_sts;
  logic crd_valid;
  logic crd_vc;
  logic [7:0] crd_ph;
  logic [7:0] crd_nph;
  logic [7:0] crd_cplh;
  logic [11:0] crd_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .tlp_valid(tlp_valid),
    .tlp_data(tlp_data),
    .tlp_sop(tlp_sop),
    .tlp_eop(tlp_eop),
    .tlp_end_dw(tlp_end_dw),
    .tlp_hdr_dw(tlp_hdr_dw),
    .tlp_ready(tlp_ready),
    .tlp_room(tlp_room),
    .fdi_lp_data(fdi_lp_data),
    .fdi_lp_valid(fdi_lp_valid),
    .fdi_lp_irdy(fdi_lp_irdy),
    .fdi_lp_stallack(fdi_lp_stallack),
    .fdi_lp_linkerror(fdi_lp_linkerror),
    .fdi_pl_trdy(fdi_pl_trdy),
    .fdi_pl_stallreq(fdi_pl_stallreq),
    .fdi_pl_state_sts(fdi_pl_state_sts),
    .crd_valid(crd_valid),
    .crd_vc(crd_vc),
    .crd_ph(crd_ph),
    .crd_nph(crd_nph),
    .crd_cplh(crd_cplh),
    .crd_data(crd_data),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pfb_model model;
  tlp_factory tlps;
  bench_view view;
  axi_master axi;
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint edge_count;
  bit started;
  string current_case;

  function automatic void fail(string msg);
    $display("BENCH FAIL %s (cycle %0d, test %s, case %s)", msg, cycle, test_name, current_case);
    $finish;
  endfunction

  // clocks: aclk rises on every other rising edge of clk
  // verilator lint_off ZERODLY
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  // the far side draws from its own random stream, so stimulus stays the same when it changes
  int unsigned link_random_state;

  function automatic int unsigned link_random();
    link_random_state ^= link_random_state << 13;
    link_random_state ^= link_random_state >> 17;
    link_random_state ^= link_random_state << 5;
    return link_random_state;
  endfunction

  function automatic bit link_chance(int percent);
    if (percent >= 100)
      return 1;
    return (link_random() % 100) < percent;
  endfunction

  function automatic int link_range(int low, int high);
    return low + int'(link_random() % (high - low + 1));
  endfunction

  // switch core: a start beat goes only to a queue whose tlp_room bit is set in that cycle
  int current_beat;
  bit west_taken;
  bit west_drop;
  bit driver_hold;
  int gap_percent;
  int gap_period;
  int gap_low;
  bit start_with_room;

  function automatic int send(tlp_job job);
    view.jobs.push_back(job);
    return job.id;
  endfunction

  function automatic void drive_west();
    tlp_job job;
    beat_t beat;
    if (west_taken) begin
      west_taken = 0;
      if (current_beat == 0) begin
        for (int i = view.jobs.size() - 1; i >= 0; i--)
          if (view.jobs[i] == view.current)
            view.jobs.delete(i);
      end
      current_beat++;
      if (current_beat == view.current.beats.size())
        view.current = null;
    end
    if (view.current != null && current_beat == 0)
      view.current = null;
    if (view.current == null && !driver_hold) begin
      for (int i = 0; i < view.jobs.size(); i++) begin
        job = view.jobs[i];
        if (job.ignore_room || tlp_room[model.queue_of(job.kind, job.tc)]) begin
          view.current = job;
          current_beat = 0;
          break;
        end
      end
    end
    start_with_room = 0;
    if (view.current == null || (gap_percent > 0 && link_chance(gap_percent)) ||
        (gap_period > 0 && cycle % gap_period < gap_low)) begin
      tlp_valid = 1'b0;
      tlp_sop = 1'b0;
      tlp_eop = 1'b0;
      tlp_end_dw = 4'h0;
      tlp_hdr_dw = 4'h0;
      return;
    end
    beat = view.current.beats[current_beat];
    tlp_valid = 1'b1;
    tlp_data = beat.data;
    tlp_sop = beat.sop;
    tlp_eop = beat.eop;
    tlp_end_dw = beat.end_dw;
    tlp_hdr_dw = beat.sop ? 4'(view.current.hdr_dw) : 4'h0;
    start_with_room = beat.sop && !view.current.ignore_room;
  endfunction

  // a TLP cut by the core reset is dropped, as the switch core treats it as lost
  always @(negedge clk) begin
    if (west_drop) begin
      west_drop = 0;
      west_taken = 0;
      view.current = null;
    end
    drive_west();
  end

  // adapter side of FDI
  logic [3:0] link_state;
  bit stall_request;
  int trdy_percent;
  int trdy_period;
  int trdy_low;
  bit trdy_forced;
  bit trdy_forced_high;
  bit link_leaving;

  // an adapter that raises the stall request 20 to 60 cycles after it last fell, and drops it in the first
  // cycle in which fdi_lp_stallack is high, the cycle after the edge at which the acknowledge rose
  bit stall_cycling;
  bit stall_raised;
  int stall_countdown;

  always @(negedge clk) begin
    if (stall_raised && fdi_lp_stallack) begin
      stall_request = 0;
      stall_raised = 0;
      stall_countdown = link_range(20, 60);
    end else if (stall_cycling && !stall_raised && !stall_request) begin
      if (stall_countdown > 0) begin
        stall_countdown--;
      end else begin
        stall_request = 1;
        stall_raised = 1;
      end
    end
    fdi_pl_state_sts = link_state;
    fdi_pl_stallreq = stall_request;
    if (trdy_forced)
      fdi_pl_trdy = (link_state == STATE_ACTIVE) && trdy_forced_high;
    else if (trdy_period > 0)
      fdi_pl_trdy = (link_state == STATE_ACTIVE) && cycle % trdy_period >= trdy_low;
    else
      fdi_pl_trdy = (link_state == STATE_ACTIVE) && link_chance(trdy_percent);
  end

  // receive block: returns credits after the flit that carried the TLP, while the bridge keeps them
  int credit_data_chunk;
  int credit_percent;
  int credit_turn;
  bit manual_credit;
  int manual_vc;
  int manual_amount[4];
  int kept_run;

  always @(negedge clk) begin
    credit_due due;
    int amount[4];
    bit any;
    int vc;
    crd_valid = 1'b0;
    crd_vc = 1'b0;
    crd_ph = 8'h00;
    crd_nph = 8'h00;
    crd_cplh = 8'h00;
    crd_data = 12'h000;
    while (model.returns_due.size() > 0 && model.returns_due[0].cycle <= cycle) begin
      due = model.returns_due.pop_front();
      for (int t = 0; t < 4; t++)
        view.credit_owed[due.vc][t] += due.amount[t];
    end
    if (manual_credit) begin
      manual_credit = 0;
      crd_valid = 1'b1;
      crd_vc = 1'(manual_vc);
      crd_ph = 8'(manual_amount[CRD_PH]);
      crd_nph = 8'(manual_amount[CRD_NPH]);
      crd_cplh = 8'(manual_amount[CRD_CPLH]);
      crd_data = 12'(manual_amount[CRD_DATA]);
    end else if (!link_leaving && kept_run >= 4 && link_chance(credit_percent)) begin
      for (int attempt = 0; attempt < 2 && !crd_valid; attempt++) begin
        vc = (credit_turn + attempt) % 2;
        any = 0;
        for (int t = 0; t < 4; t++) begin
          amount[t] = view.credit_hold[vc][t] ? 0 : view.credit_owed[vc][t];
          if (t == CRD_DATA && amount[t] > credit_data_chunk)
            amount[t] = credit_data_chunk;
          if (t != CRD_DATA && amount[t] > 255)
            amount[t] = 255;
          if (amount[t] > 0)
            any = 1;
        end
        if (any) begin
          for (int t = 0; t < 4; t++)
            view.credit_owed[vc][t] -= amount[t];
          crd_valid = 1'b1;
          crd_vc = 1'(vc);
          crd_ph = 8'(amount[CRD_PH]);
          crd_nph = 8'(amount[CRD_NPH]);
          crd_cplh = 8'(amount[CRD_CPLH]);
          crd_data = 12'(amount[CRD_DATA]);
          credit_turn = vc ^ 1;
        end
      end
    end
  end

  // AXI4-Lite master: drives at the falling clk edge, the monitor records each transfer
  always @(negedge clk) begin
    axi_access a;
    if (axi.abandon) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      axi.abandon_all();
    end

    a = axi.write_active;
    if (a != null) begin
      if (a.address_done)
        axi_awvalid = 1'b0;
      if (a.data_done)
        axi_wvalid = 1'b0;
      if (a.response_done || (a.address_only && a.address_done)) begin
        axi_bready = 1'b0;
        axi.write_done(a);
        axi.write_active = null;
      end else if (++a.waited > 2 * AXI_WAIT) begin
        fail($sformatf("AXI write to %03h not completed", a.address));
      end
    end
    if (axi.write_active == null && axi.write_queue.size() > 0) begin
      a = axi.write_queue.pop_front();
      axi.write_active = a;
      axi_awaddr = a.address;
      axi_awvalid = 1'b1;
      axi_wdata = a.data;
      axi_wstrb = a.strobe;
      axi_wvalid = !a.address_only;
      axi_bready = !a.address_only;
    end
    if (axi.write_active != null && !axi.write_active.address_only)
      axi_bready = !axi.hold_responses;

    a = axi.read_active;
    if (a != null) begin
      if (a.address_done)
        axi_arvalid = 1'b0;
      if (a.response_done) begin
        axi_rready = 1'b0;
        if (axi.read_done(a)) begin
          axi.read_active = null;
        end else begin
          axi_arvalid = 1'b1;
          axi_rready = 1'b1;
        end
      end else if (++a.waited > 2 * AXI_WAIT) begin
        fail($sformatf("AXI read of %03h not completed", a.address));
      end
    end
    if (axi.read_active == null && axi.read_queue.size() > 0) begin
      a = axi.read_queue.pop_front();
      axi.read_active = a;
      axi_araddr = a.address;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
    end
    if (axi.read_active != null)
      axi_rready = !axi.hold_responses;
  end

  // port monitor, sampled at the rising edge of clk
  logic [3:0] state_now;
  logic [3:0] state_before;
  bit request_history[4];
  bit valid_before;
  bit ready_before;
  bit trdy_before;
  logic [511:0] data_before;
  bit closed_before;
  int active_run;
  int nonactive_run;
  int valid_low_run;
  bit checks_on;
  bit west_strict;
  int start_wait;
  int start_queue_before;
  int start_beats_before;
  int rst_low_edges;
  int rst_high_edges;
  int arst_low_edges;
  int arst_high_edges;
  bit core_reset_done;
  bit axi_reset_done;
  longint core_release_edge;
  longint axi_release_edge;
  bit accept_watch;
  longint accept_edge;
  bit need_entry;
  bit hold;
  bit linkerror_expected;
  longint linkerror_free_until;
  bit room_low_seen[6];
  longint return_edge;
  longint return_cycle;
  int drop_events;
  int beats_before_reset;
  logic [5:0] reset_room[8];
  bit reset_ready[8];
  bit reset_linkerror[8];
  logic [2:0] reset_axi_ready[8];
  bit reset_aclk_edge[8];
  logic [2:0] axi_reset_ready[8];

  // reset samples, newest first: clk edges for rst_n, aclk edges for aresetn
  bit rst_low_history[6];
  bit arst_low_history[3];
  int rst_pulse_edges;
  int arst_low_samples;
  int writes_since_axi_reset;
  int reads_since_axi_reset;

  // AXI responses at the previous aclk edge
  bit bvalid_before;
  bit bready_before;
  logic [1:0] bresp_before;
  bit rvalid_before;
  bit rready_before;
  logic [1:0] rresp_before;
  logic [31:0] rdata_before;

  // NP bits during a configuration drain
  bit np_closed;
  bit np_closed_before;
  longint sending_cycles;
  longint np_open_since = -1;
  longint np_open_cycle;
  logic [5:0] np_open_room;

  // stall request against the start of a flit
  bit stall_ignored;
  bit stall_tracking;
  longint stall_rise_cycle;
  longint stall_free_cycle;
  int stall_rises_boundary;
  int stall_rises_between;
  int stall_rises_inside;

  function automatic bit loss_state(logic [3:0] state);
    return state == STATE_RESET || state == STATE_LINKERROR || state == STATE_DISABLED;
  endfunction

  // the logic behind the clk ports is in reset from E5 to R4, which for any pulse length is every edge four
  // edges after one that sampled rst_n low
  function automatic bit core_closed();
    return rst_low_history[4];
  endfunction

  // the AXI slave is in reset from A3 to AR2, two aclk edges after each one that sampled aresetn low
  function automatic bit axi_reset_closed();
    return arst_low_history[2];
  endfunction

  function automatic bit axi_closed();
    return core_closed() || axi_reset_closed();
  endfunction

  // where an edge lies in the last core reset, for messages
  function automatic string reset_position();
    if (rst_low_edges > 0)
      return $sformatf("E%0d", rst_low_edges);
    if (core_reset_done && rst_high_edges <= 12)
      return $sformatf("R%0d after %0d low edges", rst_high_edges, rst_pulse_edges);
    return "no core reset";
  endfunction

  function automatic void sample_axi();
    axi_access a;
    bit issued;
    a = axi.write_active;
    if (a != null) begin
      issued = a.address_done && a.data_done;
      if (axi_awvalid && axi_awready && !a.address_done) begin
        a.address_done = 1;
        a.address_edge = edge_count;
      end
      if (axi_wvalid && axi_wready && !a.data_done) begin
        a.data_done = 1;
        a.data_edge = edge_count;
      end
      if (!issued && a.address_done && a.data_done) begin
        writes_since_axi_reset++;
        // a pending field takes effect at the end of the clk cycle that begins with the last transfer
        if (!a.address_only && arst_low_edges < 2 && a.address[11:3] == 9'h000)
          model.config_write(a.address[2], a.data, a.strobe,
                             ((a.address_edge > a.data_edge) ? a.address_edge : a.data_edge) + 1);
      end
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00)
          fail($sformatf("AXI write to %03h responds %b", a.address, axi_bresp));
        a.response_done = 1;
        a.response_edge = edge_count;
      end
    end
    a = axi.read_active;
    if (a != null) begin
      if (axi_arvalid && axi_arready && !a.address_done) begin
        a.address_done = 1;
        a.address_edge = edge_count;
        reads_since_axi_reset++;
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'b00)
          fail($sformatf("AXI read of %03h responds %b", a.address, axi_rresp));
        a.response_done = 1;
        a.response_edge = edge_count;
        a.result = axi_rdata;
      end
    end
  endfunction

  // queue of a start beat as the bridge sorts it, -1 for one that it discards
  function automatic int start_queue(logic [511:0] data, logic [3:0] hdr_dw);
    logic [7:0] tlp_type;
    int kind;
    tlp_type = data[31:24];
    kind = model.kind_of_type(tlp_type);
    if (tlp_type == 8'h00 || hdr_dw < 4'd3 || hdr_dw > 4'd8)
      return -1;
    if (kind == KIND_NP && tlp_type[6] && (data[9:0] == 10'd0 || data[9:0] > 10'd128))
      return -1;
    return model.queue_of(kind, int'(data[22:20]));
  endfunction

  // beats that the header asks for, which admission reserves whatever the end marker says
  function automatic int header_beats(logic [511:0] data, logic [3:0] hdr_dw);
    int payload;
    payload = !data[30] ? 0 : ((data[9:0] == 10'd0) ? 1024 : int'(data[9:0]));
    return (int'(hdr_dw) + payload + 15) / 16;
  endfunction

  // start rule of the switch core: tlp_room cannot count a start accepted in the cycle before, so two starts
  // into one queue in consecutive cycles may ask together for no more than the largest TLP and one beat
  function automatic void check_start_rule();
    int queue;
    int beats;
    int limit;
    queue = -1;
    beats = 0;
    if (tlp_valid && tlp_ready && tlp_sop) begin
      queue = start_queue(tlp_data, tlp_hdr_dw);
      beats = header_beats(tlp_data, tlp_hdr_dw);
    end
    limit = ((queue % 3) == KIND_CPL) ? 66 : 10;
    if (queue >= 0 && queue == start_queue_before && start_beats_before + beats > limit)
      fail($sformatf("start rule: starts of %0d and %0d beats into queue %0d in consecutive cycles, over %0d",
                     start_beats_before, beats, queue, limit));
    start_queue_before = queue;
    start_beats_before = beats;
  endfunction

  // A beat accepted at the west pins in cycle a is written in cycle a + 3 and can be read from cycle a + 4,
  // and five stages later it is offered on FDI, in cycle a + 9 as a start beat is into an empty bridge. So a
  // flit may wait for a DW until cycle a + 8. Later beats of a unit that is read right behind its writes come
  // two cycles sooner, which this leaves as slack.
  localparam int FLIT_WAIT_LIMIT = 9;

  // cycles inside a flit with fdi_lp_valid low, and how long before each the DW it waited for was accepted
  int flit_waits;
  int flit_wait_least;
  int flit_wait_most;

  // a case that counts the faults of the flit rule instead of stopping at the first
  bit flit_faults_counted;
  int flit_faults;
  string flit_fault_first;

  // Once a flit has started a beat is offered in every cycle, unless the next one needs a DW of a TLP being
  // sent that is not yet written in its queue. The beat that follows is the rest of that TLP, up to 16 DW (11
  // in beat 3), so its last DW was accepted last. At a TLP boundary the beat is filled with NOPs and never waits.
  function automatic void check_flit_wait();
    int moved;
    int last;
    longint accepted;
    string fault;
    fault = "";
    if (!model.in_tlp) begin
      fault = $sformatf("flit rule: fdi_lp_valid low before beat %0d of a flit, at a TLP boundary", model.flit_beat);
    end else begin
      moved = model.out_dw.size();
      last = moved + ((model.flit_beat == 3) ? 11 : 16);
      if (last > model.out_expected_dw)
        last = model.out_expected_dw;
      accepted = model.output_dw_accept(last - 1);
      if (accepted < 0 || accepted == NOT_ACCEPTED || cycle - accepted < FLIT_WAIT_LIMIT) begin
        flit_waits++;
        if (accepted >= 0 && accepted != NOT_ACCEPTED) begin
          if (flit_waits == 1 || cycle - accepted < flit_wait_least)
            flit_wait_least = int'(cycle - accepted);
          if (cycle - accepted > flit_wait_most)
            flit_wait_most = int'(cycle - accepted);
        end
        return;
      end
      fault = $sformatf("flit rule: fdi_lp_valid low before beat %0d of a flit, inside a %0d-DW TLP at DW %0d, whose DW %0d was accepted %0d cycles before",
                        model.flit_beat, model.out_expected_dw, moved, last - 1, cycle - accepted);
    end
    if (!flit_faults_counted)
      fail(fault);
    if (flit_faults == 0)
      flit_fault_first = $sformatf("%s (cycle %0d, case %s)", fault, cycle, current_case);
    flit_faults++;
  endfunction

  function automatic void check_ports(bit aclk_edge);
    bit closed;
    closed = core_closed();

    if (fdi_lp_irdy !== fdi_lp_valid)
      fail("fdi_lp_irdy differs from fdi_lp_valid");
    if ($isunknown({tlp_ready, tlp_room, fdi_lp_valid, fdi_lp_irdy, fdi_lp_stallack, fdi_lp_linkerror}))
      fail("unknown value on a control output");

    // a port closes after E4 and opens after R4
    if (closed && (tlp_ready || tlp_room != 6'b0 || fdi_lp_valid))
      fail($sformatf("core reset: tlp_ready %b tlp_room %b fdi_lp_valid %b at %s%0d", tlp_ready, tlp_room,
                     fdi_lp_valid, (rst_low_edges > 0) ? "E" : "R", (rst_low_edges > 0) ? rst_low_edges : rst_high_edges));
    if (core_reset_done && rst_high_edges == 5 && (tlp_ready !== 1'b1 || tlp_room !== 6'h3F))
      fail($sformatf("first cycle after the core reset: tlp_ready %b tlp_room %b", tlp_ready, tlp_room));
    if (aclk_edge) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("unknown value on an AXI ready or valid");
      if (axi_closed() && (axi_awready || axi_wready || axi_arready))
        fail($sformatf("reset: an AXI ready is high (core E%0d R%0d, AXI A%0d AR%0d)", rst_low_edges,
                       rst_high_edges, arst_low_edges, arst_high_edges));
      if (axi_reset_closed() && (axi_bvalid || axi_rvalid))
        fail($sformatf("AXI reset: axi_bvalid %b axi_rvalid %b (AXI A%0d AR%0d)", axi_bvalid, axi_rvalid,
                       arst_low_edges, arst_high_edges));

      // a raised response stays with its payload until its transfer, and only the AXI reset takes it down
      if (!arst_low_history[0] && !arst_low_history[1] && !arst_low_history[2]) begin
        if (bvalid_before && !bready_before && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_before))
          fail($sformatf("B response withdrawn before its transfer: axi_bvalid %b axi_bresp %b at clk edge %s",
                         axi_bvalid, axi_bresp, reset_position()));
        if (rvalid_before && !rready_before &&
            (axi_rvalid !== 1'b1 || axi_rresp !== rresp_before || axi_rdata !== rdata_before))
          fail($sformatf("R response withdrawn or changed before its transfer: axi_rvalid %b axi_rresp %b axi_rdata %08h (was %08h) at clk edge %s",
                         axi_rvalid, axi_rresp, axi_rdata, rdata_before, reset_position()));
      end
      if (axi_reset_done && arst_high_edges == 3 && !core_closed() && !(axi_awready && axi_wready && axi_arready))
        fail("AR3 after the AXI reset: the three readies are not all high");
      if (!axi_closed() && arst_low_edges == 0 && axi_bvalid && axi.write_active == null)
        fail("axi_bvalid high with no write outstanding");
      if (!axi_closed() && arst_low_edges == 0 && axi_rvalid && axi.read_active == null)
        fail("axi_rvalid high with no read outstanding");
      sample_axi();
    end

    if (edge_count > linkerror_free_until && fdi_lp_linkerror !== linkerror_expected)
      fail($sformatf("fdi_lp_linkerror is %b, expected %b", fdi_lp_linkerror, linkerror_expected));

    // FDI rules
    if (!closed) begin
      if (fdi_lp_valid && nonactive_run > 2)
        fail("fdi_lp_valid high two cycles after the state left Active");
      if (fdi_lp_valid && need_entry && nonactive_run == 0)
        fail("FDI sends before the reloading entry into Active that follows a link loss");
      if (valid_before && !trdy_before && !closed_before && state_now == STATE_ACTIVE && state_before == STATE_ACTIVE &&
          (!fdi_lp_valid || fdi_lp_data !== data_before))
        fail("FDI beat not held while fdi_pl_trdy was low");
      if (fdi_lp_stallack) begin
        if (fdi_lp_valid)
          fail("fdi_lp_valid high with fdi_lp_stallack");
        if (model.flit_beat != 0)
          fail($sformatf("fdi_lp_stallack inside a flit (beat %0d)", model.flit_beat));
        if (!request_history[0] && !request_history[1] && !request_history[2])
          fail("fdi_lp_stallack high two cycles after the stall request fell");
      end else if (request_history[0] && request_history[1] && request_history[2] && !fdi_lp_valid && !valid_before &&
                   model.flit_beat == 0 && (!core_reset_done || rst_high_edges > 6)) begin
        fail("stall request not acknowledged within two cycles with no flit in progress");
      end
      if (fdi_lp_valid && model.flit_beat == 0 && !(valid_before && !trdy_before) &&
          request_history[1] && request_history[2] && request_history[3])
        fail("a flit started while the stall request was high");
      if (!fdi_lp_valid && model.flit_beat != 0 && state_now == STATE_ACTIVE &&
          !(rst_low_history[0] || rst_low_history[1] || rst_low_history[2] || rst_low_history[3]))
        check_flit_wait();
    end
    if (fdi_lp_valid && fdi_pl_trdy) begin
      if (state_now != STATE_ACTIVE)
        fail("FDI beat taken outside Active");
      model.fdi_beat(fdi_lp_data, cycle);
    end

    // west edge
    if (!tlp_ready && tlp_room != 6'b0)
      fail($sformatf("tlp_room %b in a cycle with tlp_ready low", tlp_room));

    // the bridge frees beats and descriptors no later than their TLP leaves FDI, so room is certain when
    // what the model still holds leaves it
    // During a drain the NP bits are low while an NP is queued or a start beat accepted up to the edge of
    // the write may still wait in the ingress, and high otherwise, one cycle later as tlp_room is registered.
    // A pick shows only when its TLP starts on FDI, so an NP bit found high while an NP is queued fails only
    // if that NP has not started PASS_WINDOW sending cycles later.
    np_closed = model.cfg_pending && edge_count > model.take_edge &&
                (model.unstarted(KIND_NP) > 0 || model.pre_edge_waiting());
    if (!closed && !closed_before && tlp_ready && ready_before)
      for (int q = 0; q < 6; q++)
        if (!tlp_room[q] && room_expected(q) && !(q % 3 == KIND_NP && (np_closed || np_closed_before)))
          fail($sformatf("tlp_room[%0d] low with %0d TLPs of that queue admitted and not yet sent%s", q,
                         model.pending_in(q), model.cfg_pending ? " during a configuration drain" : ""));
    if (view.sending_run > 0 && fdi_pl_trdy && !fdi_pl_stallreq)
      sending_cycles++;
    if (!closed && model.cfg_pending && edge_count > model.take_edge && model.unstarted(KIND_NP) > 0) begin
      if (np_open_since < 0 && (tlp_room[KIND_NP] || tlp_room[3 + KIND_NP])) begin
        np_open_since = sending_cycles;
        np_open_cycle = cycle;
        np_open_room = tlp_room;
      end
      if (np_open_since >= 0 && sending_cycles - np_open_since > PASS_WINDOW)
        fail($sformatf("tlp_room %b at cycle %0d during a configuration drain, with NP TLPs queued that have not started on FDI %0d sending cycles later",
                       np_open_room, np_open_cycle, PASS_WINDOW));
    end else begin
      np_open_since = -1;
    end
    np_closed_before = np_closed;
    for (int q = 0; q < 6; q++)
      if (!tlp_room[q])
        room_low_seen[q] = 1;
    if (tlp_valid && tlp_ready) begin
      west_taken = 1;
      if (rst_low_edges > 0)
        beats_before_reset++;
      if (accept_watch) begin
        accept_watch = 0;
        accept_edge = edge_count;
      end
      model.ingress_beat((view.current != null) ? view.current.id : -1, tlp_data, tlp_sop, tlp_eop, int'(tlp_hdr_dw),
                         cycle);
    end
    start_wait = (tlp_valid && tlp_sop && !tlp_ready && start_with_room && !closed) ? start_wait + 1 : 0;
    if (west_strict && start_wait > 8)
      fail("DR-24: a start beat offered while its tlp_room bit is high waits more than 8 cycles");
  endfunction

  // link state, credits kept and the link-error hold
  function automatic void track_link(bit closed);
    if (crd_valid && !closed && model.kept) begin
      model.credit_return(int'(crd_vc), int'(crd_ph), int'(crd_nph), int'(crd_cplh), int'(crd_data));
      return_edge = edge_count;
      return_cycle = cycle;
    end
    if (closed)
      return;
    if (loss_state(state_now) && model.kept) begin
      model.credits_lost();
      view.clear_owed();
    end
    if (hold && loss_state(state_now)) begin
      hold = 0;
      linkerror_expected = 0;
      linkerror_free_until = edge_count + 1;
    end
    if (model.trace && state_now != state_before)
      $display("link: cycle %0d state %h", cycle, state_now);
    if (state_now == STATE_ACTIVE && state_before != STATE_ACTIVE && loss_state(state_before) && !hold) begin
      model.credit_reload();
      view.clear_owed();
      need_entry = 0;
    end
    // the first cycle at Reset, LinkError or Disabled after any other state drops what was picked, also after
    // the stall acknowledge; a change straight from Active without it is the flush below
    if (loss_state(state_now) && !loss_state(state_before) && !(state_before == STATE_ACTIVE && !fdi_lp_stallack) &&
        !closed_before) begin
      drop_events++;
      model.link_drop();
      view.clear_owed();
    end
    if (state_now != STATE_ACTIVE && state_before == STATE_ACTIVE && !fdi_lp_stallack && !closed_before) begin
      drop_events++;
      model.link_drop();
      view.clear_owed();
      need_entry = 1;
      if (loss_state(state_now)) begin
        linkerror_expected = 0;
        linkerror_free_until = edge_count + 3;
      end else begin
        hold = 1;
        linkerror_expected = 1;
        linkerror_free_until = edge_count + 1;
      end
    end
  endfunction

  // Once a cycle ends with the request high and no flit in progress, no beat may follow and the acknowledge is
  // due two cycles later. The model has already taken this edge's beat, so flit_beat 0 means no flit is open.
  // A request that a core reset or a flush meets inside a flit is left alone until it falls, since the
  // abandoned flit has no last beat.
  function automatic void check_stall_start(bit closed);
    bit free_now;
    if (!fdi_pl_stallreq) begin
      stall_tracking = 0;
      stall_ignored = 0;
      return;
    end
    if (closed || (stall_tracking && stall_free_cycle < 0 && state_now != STATE_ACTIVE && state_before == STATE_ACTIVE &&
                   !fdi_lp_stallack))
      stall_ignored = 1;
    if (stall_ignored)
      return;
    if (stall_tracking && stall_free_cycle >= 0) begin
      if (fdi_lp_valid)
        fail($sformatf("%s: beat offered in cycle %0d after the request rose in %0d, with no flit in progress from cycle %0d",
                       current_case, cycle, stall_rise_cycle, stall_free_cycle));
      if (fdi_pl_stallreq && !fdi_lp_stallack && cycle >= stall_free_cycle + 2)
        fail($sformatf("%s: fdi_lp_stallack low in cycle %0d, the request rose in %0d with no flit in progress from cycle %0d",
                       current_case, cycle, stall_rise_cycle, stall_free_cycle));
    end
    free_now = model.flit_beat == 0 && !(fdi_lp_valid && !fdi_pl_trdy);
    if (!stall_tracking) begin
      stall_tracking = 1;
      stall_rise_cycle = cycle;
      stall_free_cycle = -1;
      if (fdi_lp_valid && fdi_pl_trdy && free_now)
        stall_rises_boundary++;
      else if (free_now)
        stall_rises_between++;
      else
        stall_rises_inside++;
    end
    if (stall_free_cycle < 0 && free_now)
      stall_free_cycle = cycle;
  endfunction

  function automatic void sample_ports();
    bit aclk_edge;
    bit closed;
    edge_count++;
    model.edge_now = edge_count;
    aclk_edge = (aclk == 1'b1);
    for (int i = 5; i > 0; i--)
      rst_low_history[i] = rst_low_history[i - 1];
    rst_low_history[0] = !rst_n;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_low_edges > 0) begin
        core_release_edge = edge_count;
        rst_pulse_edges = rst_low_edges;
      end
      rst_low_edges = 0;
      if (rst_high_edges < 1000000)
        rst_high_edges++;
    end
    if (aclk_edge) begin
      for (int i = 2; i > 0; i--)
        arst_low_history[i] = arst_low_history[i - 1];
      arst_low_history[0] = !aresetn;
      if (!aresetn)
        arst_low_samples++;
      if (arst_low_history[2]) begin
        writes_since_axi_reset = 0;
        reads_since_axi_reset = 0;
      end
      if (!aresetn) begin
        arst_low_edges++;
        arst_high_edges = 0;
      end else begin
        if (arst_low_edges > 0)
          axi_release_edge = edge_count;
        arst_low_edges = 0;
        if (arst_high_edges < 1000000)
          arst_high_edges++;
      end
      if (arst_low_edges == 3)
        axi_reset_done = 1;
      if (arst_low_edges > 0 && arst_low_edges < 8)
        axi_reset_ready[arst_low_edges] = {axi_awready, axi_wready, axi_arready};

    end
    state_before = state_now;
    state_now = fdi_pl_state_sts;
    for (int i = 3; i > 0; i--)
      request_history[i] = request_history[i - 1];
    request_history[0] = fdi_pl_stallreq;
    active_run = (state_now == STATE_ACTIVE) ? active_run + 1 : 0;
    nonactive_run = (state_now != STATE_ACTIVE) ? nonactive_run + 1 : 0;
    if (rst_low_edges > 0 && rst_low_edges < 8) begin
      reset_axi_ready[rst_low_edges] = {axi_awready, axi_wready, axi_arready};
      reset_aclk_edge[rst_low_edges] = aclk_edge;
      reset_room[rst_low_edges] = tlp_room;
      reset_ready[rst_low_edges] = tlp_ready;
      reset_linkerror[rst_low_edges] = fdi_lp_linkerror;
    end

    // E5: the logic loads its reset values
    if (rst_low_history[4] && !rst_low_history[5]) begin
      model.core_reset();
      view.clear_owed();
      core_reset_done = 1;
      need_entry = 1;
      hold = 1;
      linkerror_expected = 1;
      linkerror_free_until = edge_count - 1;
      west_drop = 1;
    end
    model.config_edge(edge_count);
    closed = core_closed();

    if (checks_on)
      check_ports(aclk_edge);
    if (checks_on)
      check_stall_start(closed);
    check_start_rule();
    track_link(closed);
    model.config_tick(edge_count);
    if (aclk_edge) begin
      bvalid_before = axi_bvalid;
      bready_before = axi_bready;
      bresp_before = axi_bresp;
      rvalid_before = axi_rvalid;
      rready_before = axi_rready;
      rresp_before = axi_rresp;
      rdata_before = axi_rdata;
    end

    kept_run = (model.kept && !closed) ? kept_run + 1 : 0;
    valid_before = fdi_lp_valid;
    ready_before = tlp_ready;
    trdy_before = fdi_pl_trdy;
    data_before = fdi_lp_data;
    closed_before = closed;
    valid_low_run = fdi_lp_valid ? 0 : valid_low_run + 1;

    view.cycle = cycle;
    view.stallack = fdi_lp_stallack;
    view.fdi_valid = fdi_lp_valid;
    view.tlp_valid = tlp_valid;
    view.valid_low_run = valid_low_run;
    view.sending_run = (state_now == STATE_ACTIVE && !need_entry && !hold && !closed) ? view.sending_run + 1 : 0;
    view.quiet_run = (view.current == null && tlp_ready) ? view.quiet_run + 1 : 0;
    view.rst_low_edges = rst_low_edges;
    view.rst_high_edges = rst_high_edges;
    view.arst_low_edges = arst_low_edges;
    view.aclk_edge = aclk_edge;
    view.accepted = !accept_watch && accept_edge != 0;
  endfunction

  // test code waits on this event, so it reads the model after the monitor has taken the edge
  event sampled;

  always @(posedge clk) begin
    sample_ports();
    -> sampled;
  end

  // every wait of the test code goes through here
  task automatic wait_for(int what, longint arg, int limit, string note);
    int n;
    n = 0;
    while (!view.met(what, arg)) begin
      @(sampled);
      if (++n > limit)
        view.timeout(what, arg, limit, note);
    end
  endtask

  task automatic cycles(int n);
    repeat (n) @(sampled);
  endtask

  task automatic wait_job(int id, int limit, string note);
    wait_for(UNTIL_JOB, id, limit, note);
  endtask

  task automatic wait_idle(int limit = 6000);
    wait_for(UNTIL_IDLE, 0, limit, "bridge not idle");
  endtask

  task automatic wait_sent(int limit);
    wait_for(UNTIL_SENT, 0, limit, "switch core still holds TLPs");
  endtask

  function automatic void case_name(string name);
    $display("case %s (cycle %0d)", name, cycle);
    current_case = name;
    view.case_name = name;
  endfunction

  function automatic void expect_not_sent(int id, string what);
    if (model.job_done.exists(id))
      fail($sformatf("%s: job %0d was sent", what, id));
  endfunction

  // once the model has retired the job, which wait_idle ensures
  function automatic void expect_dropped(int id, string what);
    if (!model.job_done.exists(id))
      fail($sformatf("%s: job %0d still queued in the model", what, id));
    else if (!model.job_dropped.exists(id))
      fail($sformatf("%s: job %0d left FDI, expected dropped", what, id));
  endfunction

  // register access
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    wait_for(UNTIL_AXI, axi.write(address, data), AXI_WAIT, "AXI write");
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = axi.read(address);
    wait_for(UNTIL_AXI, ticket, AXI_WAIT, "AXI read");
    data = axi.result(ticket);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    wait_for(UNTIL_AXI, axi.expect_value(address, expected, 32'hFFFF_FFFF, what), AXI_WAIT, what);
  endtask

  // the counters are read a few cycles after the last return, whose own timing is not what this checks
  task automatic check_credit_registers(string what);
    cycles(3);
    wait_for(UNTIL_AXI, axi.credit_check(REG_CRD_AVAIL_HDR0, what), AXI_WAIT, what);
  endtask

  // link control
  task automatic link_up();
    link_leaving = 0;
    link_state = STATE_ACTIVE;
    cycles(6);
  endtask

  task automatic link_leave(logic [3:0] state);
    link_leaving = 1;
    cycles(4);
    link_state = state;
    cycles(6);
  endtask

  task automatic link_reload();
    link_leave(STATE_RESET);
    link_up();
  endtask

  task automatic stall_on(int limit = 200);
    stall_request = 1;
    wait_for(UNTIL_ACK, 0, limit, "stall request not acknowledged");
  endtask

  task automatic stall_off();
    stall_request = 0;
    wait_for(UNTIL_NO_ACK, 0, 4, "fdi_lp_stallack stays high after the request fell");
  endtask

  // the stall handshake, then Retrain with the credits kept
  task automatic retrain_enter();
    stall_on();
    link_leaving = 1;
    cycles(4);
    link_state = STATE_RETRAIN;
    cycles(4);
    link_leaving = 0;
  endtask

  task automatic retrain_exit();
    link_state = STATE_ACTIVE;
    cycles(4);
    stall_off();
  endtask

  // configuration
  function automatic logic [31:0] ctrl_value(int mps, int rcb, bit merge_en);
    logic [31:0] value;
    value = '0;
    value[1:0] = (mps == 512) ? 2'd2 : (mps == 256) ? 2'd1 : 2'd0;
    value[4] = (rcb == 128);
    value[8] = merge_en;
    return value;
  endfunction

  // STATUS[0] clears only once every TLP admitted under the old values has left FDI
  task automatic wait_config_applied();
    wait_for(UNTIL_AXI, axi.poll(REG_STATUS, 32'h0, 32'h1, "configuration stays pending"), 8000,
             "configuration stays pending");
    if (model.cfg_pending)
      fail("STATUS[0] reads clear while TLPs admitted under the old values are still queued");
  endtask

  // no start beat may be near the write, because ingress admits it under either value
  task automatic write_config(int mps, int rcb, bit merge_en, logic [7:0] tc_vc_map, bit wait_applied = 1);
    driver_hold = 1;
    wait_for(UNTIL_QUIET, 4, 4000, "switch core quiet before a configuration write");
    axi_write(REG_CTRL, ctrl_value(mps, rcb, merge_en));
    axi_write(REG_TC_VC_MAP, {24'h0, tc_vc_map});
    if (wait_applied)
      wait_config_applied();
    driver_hold = 0;
  endtask

  task automatic set_limits(int vc, int ph, int nph, int cplh, int data);
    axi_write((vc != 0) ? REG_CRD_LIMIT_HDR1 : REG_CRD_LIMIT_HDR0, {8'h00, 8'(cplh), 8'(nph), 8'(ph)});
    axi_write((vc != 0) ? REG_CRD_LIMIT_DATA1 : REG_CRD_LIMIT_DATA0, {20'h0, 12'(data)});
    model.set_limit_reg(vc, ph, nph, cplh, data);
  endtask

  function automatic void hold_credit(int vc, int t, bit on);
    view.credit_hold[vc][t] = on;
  endfunction

  function automatic int header_type(int kind);
    return (kind == KIND_P) ? CRD_PH : (kind == KIND_NP) ? CRD_NPH : CRD_CPLH;
  endfunction

  // consume every header credit of one class and hold their return
  task automatic block_class(int vc, int kind);
    int t;
    int count;
    wait_idle();
    t = header_type(kind);
    hold_credit(vc, t, 1);
    count = model.avail(vc, t);
    view.watched.delete();
    for (int i = 0; i < count; i++)
      view.watched.push_back(send(tlps.small_tlp(kind, vc)));
    wait_for(UNTIL_JOBS_OUT, count, 500, "block_class");
  endtask

  function automatic void release_class(int vc, int kind);
    hold_credit(vc, header_type(kind), 0);
  endfunction

  task automatic send_manual_credit(int vc, int ph, int nph, int cplh, int data);
    manual_vc = vc;
    manual_amount[CRD_PH] = ph;
    manual_amount[CRD_NPH] = nph;
    manual_amount[CRD_CPLH] = cplh;
    manual_amount[CRD_DATA] = data;
    manual_credit = 1;
    cycles(3);
  endtask

  // end of every run: all TLPs out, counters and credits agree with the model
  task automatic finish_run(bit exact_out = 1);
    logic [31:0] value;
    for (int v = 0; v < 2; v++)
      for (int t = 0; t < 4; t++)
        hold_credit(v, t, 0);
    stall_request = 0;
    if (link_state != STATE_ACTIVE)
      link_up();
    wait_idle();
    model.final_check();
    expect_register(REG_TLP_IN_COUNT, 32'(model.admitted_count), "TLP_IN_COUNT");
    axi_read(REG_TLP_OUT_COUNT, value);
    if (exact_out ? (value != 32'(model.out_count))
                  : (value < 32'(model.out_count) || value > 32'(model.out_count + model.dropped_count)))
      fail($sformatf("TLP_OUT_COUNT %0d, expected %0d", value, model.out_count));
    if (exact_out)
      expect_register(REG_FLIT_COUNT, 32'(model.flit_count), "FLIT_COUNT");
    expect_register(REG_ERROR_COUNT, 32'(model.error_events), "ERROR_COUNT");
    expect_register(REG_DROP_COUNT, 32'(model.dropped_count), "DROP_COUNT");
    axi_read(REG_ERROR, value);
    if (value[3:0] != model.error_bits[3:0] || (model.dropped_count > 0 && !value[4]))
      fail($sformatf("ERROR reads %02h, expected %02h", value[4:0], model.error_bits));
    check_credit_registers("end of run");
    $display("flit rule: %0d cycles with fdi_lp_valid low inside a flit, each waiting for a DW accepted %0d to %0d cycles before",
             flit_waits, flit_wait_least, flit_wait_most);
    $display("run %s: %0d TLPs in, %0d out (%0d merged, %0d split pieces), %0d flits, %0d dropped", test_name,
             model.admitted_count, model.out_count, model.merged_count, model.piece_count, model.flit_count,
             model.dropped_count);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // power-on reset of both domains
  task automatic power_on_reset();
    #0.2;
    rst_n = 1'b0;
    aresetn = 1'b0;
    cycles(6);
    checks_on = 1;
    cycles(10);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    aresetn = 1'b1;
    cycles(10);
  endtask

  task automatic start_link(int mps, int rcb, bit merge_en, logic [7:0] tc_vc_map);
    write_config(mps, rcb, merge_en, tc_vc_map);
    link_up();
  endtask

  // traffic for the link and reset cases
  function automatic void add_link_traffic(int rounds);
    int length;
    for (int i = 0; i < rounds; i++) begin
      length = 60 + tlps.range(0, 60);
      void'(send(tlps.request(8'h60, 0, (length > model.cfg.mps / 4) ? model.cfg.mps / 4 : length, 16'h0100)));
      void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
      void'(send(tlps.completion(4, 16, 64, 0, 16'h0200, 16'h0300, tlps.range(0, 255))));
      length = tlps.range(1, 40);
      void'(send(tlps.request(8'h40, 4, (length > model.cfg.mps / 4) ? model.cfg.mps / 4 : length, 16'h0300)));
      if (i % 2 != 0) begin
        void'(send(tlps.completion(1, 90, 360, 8, 16'h0200, 16'h0100, tlps.range(0, 255))));
        void'(send(tlps.request(8'h5B, 5, tlps.range(1, 16), 16'h0300)));
      end
    end
  endfunction

  // sustained traffic, throughput figures and the power windows
  //
  // one round per VC is two 256-byte MWr, one MRd and one 256-byte CplD: 207 TLP DW in 16 beats, so a
  // read beat every cycle keeps FDI busy and the TLP rate is 12.94 DW a cycle, 44.0 GB/s
  function automatic void add_workload_round();
    for (int vc = 0; vc < 2; vc++) begin
      void'(send(tlps.request(8'h60, 4 * vc, 64, 16'h0100)));
      void'(send(tlps.request(8'h60, 4 * vc, 64, 16'h0100)));
      void'(send(tlps.request(8'h20, 4 * vc, 1, 16'h0100)));
      void'(send(tlps.completion(4 * vc, 64, 256, 0, 16'h0200, 16'h0100, tlps.range(0, 255))));
    end
  endfunction

  task automatic test_workload();
    longint start_beats;
    longint start_dw;
    real start_ns;
    real end_ns;
    real idle_start_ns;
    real idle_end_ns;
    start_link(256, 64, 0, 8'hF0);
    for (int i = 0; i < 80; i++)
      add_workload_round();
    wait_for(UNTIL_MOVED, 1, 200, "workload: no beat on FDI");
    cycles(200);
    start_beats = model.beats_moved;
    start_dw = model.tlp_dw_moved;
    start_ns = $realtime;
    cycles(2000);
    end_ns = $realtime;
    if (view.jobs.size() == 0)
      fail("workload ran out of TLPs inside the measurement window");
    $display("FIGURE full_start_ns %0.3f", start_ns);
    $display("FIGURE full_end_ns %0.3f", end_ns);
    $display("FIGURE fdi_gbps %0.2f", real'(model.beats_moved - start_beats) * 64.0 / (end_ns - start_ns));
    $display("FIGURE tlp_gbps %0.2f", real'(model.tlp_dw_moved - start_dw) * 4.0 / (end_ns - start_ns));
    $display("workload: %0d beats in 2000 cycles", model.beats_moved - start_beats);
    view.jobs.delete();
    wait_idle();
    cycles(20);
    idle_start_ns = $realtime;
    start_beats = model.beats_moved;
    cycles(1000);
    idle_end_ns = $realtime;
    if (model.beats_moved != start_beats)
      fail("FDI moved beats in the idle window");
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    finish_run();
  endtask

  // first beat accepted at the west edge to the first beat of that TLP on FDI
  int latency_ids[$];
  int latency_worst;

  task automatic latency_case(string name);
    case_name(name);
    model.worst_latency = 0;
    foreach (latency_ids[i])
      model.measure_job[latency_ids[i]] = 1;
    wait_idle();
    cycles(8);
    $display("latency case %s: worst %0d cycles", name, model.worst_latency);
    if (model.worst_latency > latency_worst)
      latency_worst = model.worst_latency;
    latency_ids.delete();
  endtask

  // A lone header-only read into an idle bridge leaves as one flit whose last three beats carry NOPs only.
  // A second read then follows the first after 0 to 8 cycles, with fdi_pl_trdy always high, high every
  // other cycle, or high one cycle in three.
  task automatic lone_read_cases();
    int flits;
    longint moved;
    int first;
    int second;
    case_name("lone read into an idle bridge");
    wait_idle();
    flits = model.flit_count;
    moved = model.beats_moved;
    first = send(tlps.request(8'h03, 0, 1, 16'h0100));
    wait_job(first, 100, current_case);
    wait_idle();
    if (model.flit_count - flits != 1 || model.beats_moved - moved != 4)
      fail($sformatf("a lone read left in %0d flits and %0d beats, expected one flit of 4 beats",
                     model.flit_count - flits, model.beats_moved - moved));
    for (int pattern = 0; pattern < 3; pattern++) begin
      trdy_period = (pattern == 0) ? 0 : pattern + 1;
      trdy_low = pattern;
      for (int delay = 0; delay <= 8; delay++) begin
        case_name($sformatf("two reads into an idle bridge %0d cycles apart, fdi_pl_trdy high one cycle in %0d", delay,
                            pattern + 1));
        first = send(tlps.request(8'h03, 0, 1, 16'h0100));
        wait_accept("first read not accepted");
        cycles(delay);
        second = send(tlps.request(8'h03, 0, 1, 16'h0100));
        wait_job(second, 200, current_case);
        wait_idle();
      end
    end
    trdy_period = 0;
    trdy_low = 0;
  endtask

  task automatic test_latency();
    start_link(512, 64, 0, 8'hF0);
    latency_worst = 0;

    latency_ids.push_back(send(tlps.request(8'h20, 0, 1, 16'h0100)));
    latency_case("read");

    latency_ids.push_back(send(tlps.request(8'h60, 0, 32, 16'h0100)));
    latency_case("write");

    for (int i = 0; i < 4; i++)
      latency_ids.push_back(send(tlps.request(8'h60, 0, 1, 16'h0100)));
    latency_case("DR-01 (short burst)");

    latency_ids.push_back(send(tlps.request(8'h60, 0, 1, 16'h0100)));
    latency_ids.push_back(send(tlps.request(8'h20, 0, 1, 16'h0100)));
    latency_case("DR-14 (p then np)");

    latency_ids.push_back(send(tlps.request(8'h7B, 0, 128, 16'h0100)));
    latency_case("DR-17 (np write 512)");

    latency_ids.push_back(send(tlps.completion(0, 16, 64, 0, 16'h0200, 16'h0100, 7)));
    latency_case("completion");

    latency_ids.push_back(send(tlps.completion(4, 200, 800, 8, 16'h0200, 16'h0100, 9)));
    latency_case("split completion");

    latency_ids.push_back(send(tlps.request(8'h40, 5, 8, 16'h0300)));
    latency_ids.push_back(send(tlps.request(8'h03, 5, 1, 16'h0300)));
    latency_case("VC1");

    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 11)
      fail($sformatf("latency of %0d cycles, the limit is 11", latency_worst));
    lone_read_cases();
    finish_run();
  endtask

  // tlp_room of a queue whose head credits are held, so that nothing is read and every admitted TLP still
  // holds its beats and descriptor; the bench leaves DESC_DEPTH at its default of 6
  localparam int DESC_DEPTH = 6;

  function automatic bit room_expected(int q);
    record_list l;
    int beats;
    l = model.pending[q];
    beats = 0;
    foreach (l.items[i])
      beats += (l.items[i].total_dw + 15) / 16;
    return (DESC_DEPTH - l.items.size() >= 2) && (((q % 3 == 1) ? 64 : 128) - beats >= ((q % 3 == 2) ? 66 : 10));
  endfunction

  function automatic tlp_job room_filler(int q);
    int tc;
    tc = 4 * (q / 3) + 1;
    if (q % 3 == 0)
      return tlps.request(8'h60, tc, 128, 16'h0100);
    if (q % 3 == 1)
      return tlps.request(8'h7B, tc, 128, 16'h0100);
    return tlps.completion(tc, 493, 1972, 0, 16'h0200, 16'h0100, tlps.range(0, 255));
  endfunction

  task automatic room_case(int q);
    block_class(q / 3, q % 3);
    for (int i = 0; i < DESC_DEPTH; i++) begin
      cycles(8);
      if (tlp_room[q] !== room_expected(q))
        fail($sformatf("tlp_room[%0d] is %b with %0d TLPs queued, expected %b", q, tlp_room[q],
                       model.pending_in(q), room_expected(q)));
      if (!room_expected(q))
        break;
      void'(send(room_filler(q)));
      wait_sent(100);
    end
    if (room_expected(q))
      fail($sformatf("tlp_room[%0d] never reached its limit", q));
    release_class(q / 3, q % 3);
    wait_idle();
  endtask

  function automatic tlp_job fill_tlp(int q, int i);
    int tc;
    tc = 4 * (q / 3) + 1;
    if (q % 3 == 0)
      return tlps.request(8'h40, tc, 1 + i % 12, 16'h0100);
    if (q % 3 == 1)
      return tlps.request(8'h03, tc, 1, 16'h0100);
    return tlps.completion(tc, 4, 16, 'h20, 16'h0200, 16'h0100, 'h20 + i, 1, 1);
  endfunction

  task automatic fill_case(int q);
    int vc;
    int ids[$];
    int others[$];
    vc = q / 3;
    block_class(vc, q % 3);
    room_low_seen[q] = 0;
    for (int i = 0; i < 20; i++)
      ids.push_back(send(fill_tlp(q, i)));
    for (int i = 0; i < 6; i++) begin
      for (int other = 0; other < 6; other++) begin
        if (other == q || (other / 3 == vc && q % 3 == KIND_P))
          continue;
        others.push_back(send(fill_tlp(other, 32 + i)));
      end
    end
    view.watched = others;
    wait_for(UNTIL_JOBS_OUT, others.size(), 2000, "traffic behind a filled queue");
    if (!room_low_seen[q])
      fail($sformatf("tlp_room[%0d] never fell", q));
    cycles(8);
    if (tlp_room[q] !== room_expected(q) || model.pending_in(q) > DESC_DEPTH)
      fail($sformatf("%0d TLPs admitted to queue %0d with tlp_room %b", model.pending_in(q), q, tlp_room[q]));
    foreach (ids[i])
      expect_not_sent(ids[i], "TLP sent without its header credit");
    release_class(vc, q % 3);
    wait_idle();
    check_credit_registers("credits after a filled queue");
  endtask

  // ordering rules between the queues of a VC
  task automatic ordering_pass(int vc_blocked, int blocked, int passing, int held[$], string what);
    wait_job(passing, 300, what);
    cycles(40);
    expect_not_sent(blocked, what);
    foreach (held[i])
      expect_not_sent(held[i], what);
    release_class(vc_blocked, KIND_P);
    wait_idle();
  endtask

  task automatic test_ordering();
    int p_blocked;
    int c1;
    int c2;
    int p1;
    int ids[$];
    int others[$];
    int held[$];
    int nx;
    int write_id;
    int length;

    set_limits(0, 4, 4, 4, 0);
    set_limits(1, 4, 4, 4, 256);
    start_link(512, 64, 1, 8'hF0);

    case_name("RO completion passes a blocked posted write");
    block_class(0, KIND_P);
    p_blocked = send(tlps.request(8'h40, 0, 4, 16'h0100));
    c1 = send(tlps.completion(0, 4, 16, 0, 16'h0200, 16'h0100, 1, 1, 1));
    held.push_back(send(tlps.completion(0, 4, 16, 0, 16'h0200, 16'h0100, 2)));
    ordering_pass(0, p_blocked, c1, held, "RO completion passing a blocked write");
    held.delete();

    case_name("IDO read passes a blocked write of another requester only");
    block_class(0, KIND_P);
    p_blocked = send(tlps.request(8'h40, 1, 4, 16'h0A00));
    c1 = send(tlps.request(8'h03, 1, 1, 16'h0B00, 1));
    held.push_back(send(tlps.request(8'h03, 1, 1, 16'h0A00, 1)));
    held.push_back(send(tlps.request(8'h03, 1, 1, 16'h0B00, 0)));
    ordering_pass(0, p_blocked, c1, held, "IDO read");
    held.delete();

    case_name("IDO completion, the completer ID is its source");
    block_class(0, KIND_P);
    p_blocked = send(tlps.request(8'h40, 2, 4, 16'h0A00));
    c1 = send(tlps.completion(2, 4, 16, 0, 16'h0B00, 16'h0100, 3, 1, 0, 1));
    held.push_back(send(tlps.completion(2, 4, 16, 0, 16'h0A00, 16'h0100, 4, 1, 0, 1)));
    ordering_pass(0, p_blocked, c1, held, "IDO completion");
    held.delete();

    case_name("RO completion in VC1");
    block_class(1, KIND_P);
    p_blocked = send(tlps.request(8'h40, 6, 4, 16'h0100));
    c1 = send(tlps.completion(6, 4, 16, 0, 16'h0200, 16'h0100, 5, 1, 1));
    held.push_back(send(tlps.completion(6, 4, 16, 0, 16'h0200, 16'h0100, 6)));
    ordering_pass(1, p_blocked, c1, held, "VC1 RO completion");
    held.delete();

    // five reads queued in NP VC1 behind held NPH credits, the fifth an IDO read of a requester whose
    // youngest blocked write is the first or the third posted write queued, or a plain read that still
    // waits for one write after one or three of them are granted while it sits in the fifth entry: once
    // NPH returns, the four IDO reads of another requester leave and the fifth waits for its write
    case_name("posted waits at the fifth NP VC1 descriptor");
    for (int variant = 0; variant < 4; variant++) begin
      block_class(1, KIND_P);
      block_class(1, KIND_NP);
      for (int i = 1; i <= ((variant == 2) ? 2 : 4); i++)
        void'(send(tlps.request(8'h40, 5, 2, (i == 2 * variant + 1) ? 16'h0A00 : 16'h0B00)));
      for (int i = 0; i < 4; i++)
        void'(send(tlps.request(8'h03, 5, 1, 16'h0C00, 1)));
      nx = send(tlps.request(8'h03, 5, 1, 16'h0A00, variant < 2));
      cycles(40);
      if (variant >= 2) begin
        send_manual_credit(1, 2 * variant - 3, 0, 0, 0);
        cycles(30);
      end
      release_class(1, KIND_NP);
      cycles(80);
      expect_not_sent(nx, "IDO read ahead of the write of its requester");
      release_class(1, KIND_P);
      wait_idle();
    end

    // C1, P1 credit-blocked, C2 of the same request must neither merge nor pass P1
    case_name("DR-04 (merge past p)");
    block_class(0, KIND_CPL);
    block_class(0, KIND_P);
    c1 = send(tlps.completion(0, 4, 32, 0, 16'h0200, 16'h0100, 'h44));
    p1 = send(tlps.request(8'h40, 0, 2, 16'h0100));
    c2 = send(tlps.completion(0, 4, 16, 16, 16'h0200, 16'h0100, 'h44));
    cycles(40);
    release_class(0, KIND_CPL);
    wait_job(c1, 300, "DR-04 C1");
    cycles(40);
    expect_not_sent(c2, "DR-04 C2 ahead of P1");
    release_class(0, KIND_P);
    wait_idle();

    // NP VC0 full with NPH at zero: posted, completion and VC1 traffic go on
    case_name("DR-05 (np blocked)");
    block_class(0, KIND_NP);
    west_strict = 1;
    room_low_seen[1] = 0;
    for (int i = 0; i < 12; i++) begin
      ids.push_back(send(tlps.request(8'h03, 0, 1, 16'h0100)));
      if (i < 8) begin
        others.push_back(send(tlps.request(8'h40, 0, 8, 16'h0100)));
        others.push_back(send(tlps.completion(0, 8, 32, 0, 16'h0200, 16'h0100, 'h50 + i)));
        others.push_back(send(tlps.request(8'h40, 5, 8, 16'h0300)));
        others.push_back(send(tlps.request(8'h03, 5, 1, 16'h0300)));
        others.push_back(send(tlps.completion(5, 8, 32, 0, 16'h0200, 16'h0300, 'h60 + i)));
      end
    end
    view.watched = others;
    wait_for(UNTIL_JOBS_OUT, others.size(), 2000, "DR-05 traffic past a full NP queue");
    if (!room_low_seen[1])
      fail("DR-05: tlp_room of NP VC0 never fell");
    foreach (ids[i])
      expect_not_sent(ids[i], "DR-05 read without NPH credit");
    release_class(0, KIND_NP);
    wait_idle();
    ids.delete();
    others.delete();

    // TLPs back to back into a queue whose head credits are held, each started on tlp_room alone, with
    // traffic of the other classes queued behind them at the switch core. The queue fills to its last
    // descriptor and nothing else stops.
    for (int q = 0; q < 6; q++) begin
      if (q == 1)
        case_name("DR-24 (np reads on tlp_room)");
      else
        case_name($sformatf("back-to-back fill of queue %0d", q));
      fill_case(q);
    end
    west_strict = 0;

    // an NP head blocked by NPH while more than 32 posted writes issue
    case_name("DR-08 (p wait wrap)");
    block_class(0, KIND_NP);
    void'(send(tlps.request(8'h40, 0, 1, 16'h0100)));
    nx = send(tlps.request(8'h03, 0, 1, 16'h0100));
    view.watched.delete();
    for (int i = 0; i < 40; i++)
      view.watched.push_back(send(tlps.request(8'h40, 0, 1, 16'h0100)));
    wait_for(UNTIL_JOBS_OUT, 40, 2000, "DR-08 posted writes");
    expect_not_sent(nx, "DR-08 read without NPH credit");
    release_class(0, KIND_NP);
    wait_job(nx, 300, "DR-08 read after the credit returns");
    wait_idle();

    // an NP write read out while reads are written into its bank
    case_name("DR-16 (np write under reads)");
    void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
    void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
    write_id = send(tlps.request(8'h7B, 0, 64, 16'h0100));
    model.contiguous_job[write_id] = 1;
    for (int i = 0; i < 12; i++)
      void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
    wait_idle();

    block_class(0, KIND_P);
    void'(send(tlps.request(8'h40, 0, 4, 16'h0100)));
    write_id = send(tlps.request(8'h7B, 0, 64, 16'h0100));
    model.contiguous_job[write_id] = 1;
    for (int i = 0; i < 4; i++)
      void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
    cycles(60);
    for (int i = 0; i < 12; i++)
      void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
    release_class(0, KIND_P);
    wait_idle();

    // posted writes and reads of four requesters, half the reads IDO, into VC1 at small header limits with
    // returns coming late, so that reads wait in every NP VC1 entry for counts that P grants bring down
    case_name("IDO reads and writes of four requesters in VC1");
    set_limits(1, 2, 2, 4, 256);
    link_reload();
    credit_percent = 20;
    for (int i = 0; i < 120; i++) begin
      if (tlps.range(0, 9) < 4)
        void'(send(tlps.request(8'h40, 5, tlps.range(1, 8), 16'(tlps.range(0, 3) << 8))));
      else
        void'(send(tlps.request(8'h03, 5, 1, 16'(tlps.range(0, 3) << 8), tlps.range(0, 1) == 1)));
    end
    wait_idle();
    credit_percent = 100;
    set_limits(1, 4, 4, 4, 256);
    link_reload();

    case_name("tlp_room at the limits of each queue");
    for (int q = 0; q < 6; q++)
      room_case(q);

    // a TLP whose beats come with gaps into an empty queue is read right behind its writes
    case_name("beats with gaps into empty queues");
    gap_percent = 60;
    for (int r = 0; r < 2; r++) begin
      for (int q = 0; q < 6; q++) begin
        void'(send(room_filler(q)));
        if (r != 0)
          void'(send(room_filler(q)));
        wait_idle();
      end
    end
    // a stream into one queue at a time with FDI and the switch core both stalling, so that reads and
    // writes of each queue meet at every phase
    case_name("queue streams under back-pressure");
    trdy_percent = 50;
    gap_percent = 30;
    for (int q = 0; q < 6; q++) begin
      for (int i = 0; i < 16; i++) begin
        length = 16 * tlps.range(1, 8) - 4;
        if (q % 3 == 0)
          void'(send(tlps.request(8'h60, 4 * (q / 3) + 3, length, 16'h0100)));
        else if (q % 3 == 1)
          void'(send(tlps.request(8'h7B, 4 * (q / 3) + 3, length, 16'h0100)));
        else
          void'(send(tlps.completion(4 * (q / 3) + 3, length + 1, 4 * length + 4, 0, 16'h0200, 16'h0100, i)));
      end
      wait_idle();
    end
    for (int i = 0; i < 64; i++)
      void'(send(tlps.request(8'h60, 3 + 4 * (i % 2), 16 * tlps.range(0, 7) + tlps.range(1, 12), 16'h0100)));
    wait_idle();
    trdy_percent = 100;
    gap_percent = 0;

    // FDI and the switch core stalling in fixed patterns, so that a stream into P VC1 is read while it is
    // written, one beat behind or further, and its reads and writes meet in one bank at every phase
    case_name("P VC1 reads and writes meeting in one bank");
    for (int pattern = 0; pattern < 8; pattern++) begin
      trdy_period = 2 + pattern % 4 + pattern / 4;
      trdy_low = 1 + pattern / 4;
      gap_period = (pattern % 2 != 0) ? 3 + pattern / 2 : 0;
      gap_low = 1;
      for (int i = 0; i < 18; i++)
        void'(send(tlps.request(8'h60, 7, 16 * (1 + (5 * i + pattern) % 8) - i % 3, 16'h0100)));
      wait_idle();
    end
    trdy_period = 0;
    gap_period = 0;

    finish_run();
  endtask

  // header and data credits
  task automatic test_credits();
    int big;
    int small_p;
    int pieces_before;
    int later[$];
    int ticket;
    int offset;
    int first_offset;

    set_limits(0, 8, 1, 16, 128);
    set_limits(1, 4, 1, 4, 64);
    start_link(128, 64, 0, 8'hF0);

    // a 4 KB completion at MPS 128 against 16 CPLH and a 2 KB data pool: every piece is checked against
    // the counters by the model, and the counters are back at their limits at the end
    case_name("DR-02 (split cplh16)");
    pieces_before = model.piece_count;
    big = send(tlps.completion(0, 0, 4096, 0, 16'h0200, 16'h0100, 1));
    wait_job(big, 3000, "DR-02 4 KB completion");
    big = send(tlps.completion(0, 0, 4096 - 5, 'h45, 16'h0200, 16'h0100, 2));
    wait_job(big, 3000, "DR-02 4 KB completion at an odd address");
    wait_idle();
    if (model.piece_count - pieces_before != 32 + 33)
      fail($sformatf("DR-02: %0d pieces, expected 65", model.piece_count - pieces_before));
    check_credit_registers("DR-02 after the split completions");

    case_name("DR-13 (one nph two reads)");
    hold_credit(1, CRD_NPH, 1);
    big = send(tlps.request(8'h03, 4, 1, 16'h0300));
    small_p = send(tlps.request(8'h03, 4, 1, 16'h0300));
    wait_job(big, 300, "DR-13 first read");
    cycles(60);
    expect_not_sent(small_p, "DR-13 second read with no NPH credit");
    hold_credit(1, CRD_NPH, 0);
    wait_job(small_p, 300, "DR-13 second read");
    wait_idle();

    // sixteen 2-credit atomics against a 32-credit pool that the receiver frees only after a posted write
    case_name("DR-25 (atomics fill the pool)");
    for (int m = 0; m < 2; m++) begin
      write_config((m != 0) ? 256 : 128, 64, 0, 8'hF0);
      set_limits(0, 32, 32, 32, 32);
      link_reload();
      hold_credit(0, CRD_DATA, 1);
      view.watched.delete();
      for (int i = 0; i < 16; i++)
        view.watched.push_back(send(tlps.request(8'h4E, 0, 8, 16'h0100)));
      cycles(150);
      // at MPS 256 the 32-credit pool is below 2 + 3 * 256 / 16, so the atomics leave only by reserving it
      if (view.jobs_out() != 8)
        fail($sformatf("DR-25: %0d atomics sent at MPS %0d, expected 8", view.jobs_out(), (m != 0) ? 256 : 128));
      big = send(tlps.request(8'h60, 0, (m != 0) ? 64 : 32, 16'h0100));
      wait_job(big, 300, "DR-25 posted write behind the atomics");
      check_credit_registers("DR-25 pool after the posted write");
      hold_credit(0, CRD_DATA, 0);
      wait_for(UNTIL_JOBS_OUT, 16, 2000, "DR-25 atomics after the returns");
      wait_idle();
    end
    write_config(128, 64, 0, 8'hF0);

    // a completion piece and a P of one full MPS both keep their reserve: a 512-byte P against a stream of
    // small completions and NP writes, with credits returned four at a time
    case_name("DR-25 (posted reserve)");
    write_config(512, 64, 0, 8'hF0);
    set_limits(0, 64, 64, 64, 100);
    link_reload();
    credit_data_chunk = 4;
    view.watched.delete();
    for (int i = 0; i < 10; i++)
      void'(send(tlps.completion(0, 4, 16, 0, 16'h0200, 16'h0100, 'h80 + i, 1, 1)));
    big = send(tlps.request(8'h60, 0, 128, 16'h0100));
    for (int i = 0; i < 60; i++) begin
      if (i % 2 == 0)
        view.watched.push_back(send(tlps.completion(0, 4, 16, 0, 16'h0200, 16'h0100, i, 1, 1)));
      else
        view.watched.push_back(send(tlps.request(8'h5B, 1, 4, 16'h0700, 1)));
    end
    wait_job(big, 3000, "DR-25 large write");
    if (view.jobs_out() == view.watched.size())
      fail("DR-25: the large write waited until the smaller heads ran out");
    wait_idle();
    credit_data_chunk = 4095;
    write_config(128, 64, 0, 8'hF0);

    // an NP write that loses to small completions reserves the pool, and small P still pass it: with the
    // returns held, 14 of 40 credits are left when it arrives, each completion needs 2 plus RP (8), the
    // write needs 8 plus RP and RC (24), or 16 once it holds the reservation, which it takes at 10 left
    case_name("DR-18 (pool reservation)");
    set_limits(0, 64, 64, 64, 40);
    axi_write(REG_LOSS_LIMIT, 32'h2);
    link_reload();
    hold_credit(0, CRD_DATA, 1);
    view.watched.delete();
    for (int i = 0; i < 13; i++)
      view.watched.push_back(send(tlps.completion(0, 8, 32, 0, 16'h0200, 16'h0100, 'h90 + i, 1, 1)));
    wait_for(UNTIL_JOBS_OUT, 13, 500, "DR-18 first completions");
    big = send(tlps.request(8'h7B, 0, 32, 16'h0100));
    view.watched.delete();
    for (int i = 0; i < 20; i++)
      view.watched.push_back(send(tlps.completion(0, 8, 32, 0, 16'h0200, 16'h0100, 'hA0 + i, 1, 1)));
    cycles(100);
    expect_not_sent(big, "DR-18 NP write with the pool short");
    if (view.jobs_out() > 2 + 2)
      fail($sformatf("DR-18: %0d completions passed the reserving NP write, LOSS_LIMIT is 2", view.jobs_out()));
    later = view.watched;
    small_p = send(tlps.request(8'h40, 0, 1, 16'h0100));
    wait_job(small_p, 200, "DR-18 small P while the NP write holds the pool reservation");
    expect_not_sent(big, "DR-18 NP write with the pool short");
    check_credit_registers("DR-18 pool while reserved");
    hold_credit(0, CRD_DATA, 0);
    wait_job(big, 2000, "DR-18 reserving NP write after the returns");
    if (model.job_done.exists(later[later.size() - 1]))
      fail("DR-18: the reserving NP write waited until the completions ran out");
    wait_idle();
    axi_write(REG_LOSS_LIMIT, 32'h4);

    // a split completion in CPL VC1 whose last piece waits for a CPLH credit while descriptors are built
    // behind it and in other queues: the last piece is picked on its own need of 7 credits, with the data
    // counter exactly at that need plus RP, or one credit short. In the second pair the completion becomes
    // the head behind a one-DW completion, so it reaches the head by a pop
    case_name("last piece need against the counters");
    for (int short_by = 0; short_by < 4; short_by++) begin
      set_limits(1, 8, 8, 2 + short_by / 2, 31 - short_by % 2 + short_by / 2);
      link_reload();
      if (short_by / 2 != 0) begin
        block_class(1, KIND_CPL);
        wait_for(UNTIL_CREDITS_BACK, 0, 200, "data returns before the hold");
        hold_credit(1, CRD_DATA, 1);
        void'(send(tlps.completion(5, 1, 4, 0, 16'h0200, 16'h0100, 'h5E)));
      end
      hold_credit(1, CRD_CPLH, 1);
      hold_credit(1, CRD_DATA, 1);
      big = send(tlps.completion(5, 92, 368, 0, 16'h0200, 16'h0100, 'h60 + short_by % 2));
      if (short_by / 2 != 0) begin
        cycles(40);
        send_manual_credit(1, 0, 0, 3, 0);
      end
      cycles(80);
      if (model.pending_in(5) != 1 || model.pending[5].items[0].next_piece != 2)
        fail("the first two pieces of the split completion were not sent");
      void'(send(tlps.completion(5, (short_by % 2 != 0) ? 1 : 32, (short_by % 2 != 0) ? 4 : 128, 0, 16'h0200,
                                 16'h0100, 'h62 + short_by % 2)));
      void'(send(tlps.request(8'h30, 5, 1, 16'h0300)));
      void'(send(tlps.request(8'h03, 0, 1, 16'h0100)));
      void'(send(tlps.completion(1, 2, 8, 0, 16'h0200, 16'h0100, 'h64 + short_by)));
      void'(send(tlps.completion(6, 3, 12, 0, 16'h0200, 16'h0100, 'h68 + short_by)));
      cycles(40);
      expect_not_sent(big, "last piece without a CPLH credit");
      send_manual_credit(1, 0, 0, 1, 0);
      cycles(40);
      if (short_by % 2 == 0 && !model.job_done.exists(big))
        fail("the last piece was not picked with its data need exactly available");
      if (short_by % 2 != 0)
        expect_not_sent(big, "last piece one data credit short");
      hold_credit(1, CRD_CPLH, 0);
      hold_credit(1, CRD_DATA, 0);
      wait_idle();
      check_credit_registers("last piece need");
    end
    set_limits(1, 4, 1, 4, 64);

    // returns, reload on entry into Active, returns while the credits are kept
    case_name("credit returns and reloads");
    set_limits(0, 8, 1, 16, 128);
    link_reload();
    hold_credit(1, CRD_PH, 1);
    hold_credit(1, CRD_DATA, 1);
    view.watched.delete();
    for (int i = 0; i < 3; i++)
      view.watched.push_back(send(tlps.request(8'h40, 4, 1, 16'h0300)));
    wait_for(UNTIL_JOBS_OUT, 3, 300, "posted writes in VC1");
    wait_idle();
    check_credit_registers("returns held");

    retrain_enter();
    send_manual_credit(1, 2, 0, 0, 2);
    cycles(8);
    check_credit_registers("return during Retrain, credits kept");
    retrain_exit();
    cycles(8);
    check_credit_registers("Retrain through the stall handshake");

    send_manual_credit(1, 1, 0, 0, 1);
    cycles(4);
    check_credit_registers("return in Active");
    hold_credit(1, CRD_PH, 0);
    hold_credit(1, CRD_DATA, 0);
    wait_idle();
    send_manual_credit(1, 9, 3, 9, 100);
    cycles(4);
    check_credit_registers("returns saturate at the limit");

    hold_credit(1, CRD_PH, 1);
    view.watched.delete();
    for (int i = 0; i < 2; i++)
      view.watched.push_back(send(tlps.request(8'h40, 4, 1, 16'h0300)));
    wait_for(UNTIL_JOBS_OUT, 2, 300, "posted writes in VC1");
    wait_idle();
    set_limits(1, 6, 1, 4, 64);
    check_credit_registers("limit written, not yet reloaded");
    link_leave(STATE_RESET);
    send_manual_credit(1, 1, 0, 0, 1);
    check_credit_registers("return in Reset, after the link loss");
    link_up();
    check_credit_registers("reload from Reset");
    hold_credit(1, CRD_PH, 0);

    for (int s = 0; s < 2; s++) begin
      hold_credit(1, CRD_PH, 1);
      void'(send(tlps.request(8'h40, 4, 1, 16'h0300)));
      wait_idle();
      check_credit_registers("before reload");
      link_leave((s != 0) ? STATE_DISABLED : STATE_LINKERROR);
      link_up();
      check_credit_registers((s != 0) ? "reload from Disabled" : "reload from LinkError");
      hold_credit(1, CRD_PH, 0);
    end

    // a counted return in cycle n is added at the end of cycle n + 2 and serves a pick in cycle n + 3, and a
    // read returns the count of the cycle that begins at its AR edge: 0 before the add, 1 between the add
    // and the debit of the pick, 0 after it
    case_name("credit return timing");
    set_limits(0, 2, 8, 8, 0);
    link_reload();
    hold_credit(0, CRD_PH, 1);
    view.watched.delete();
    for (int i = 0; i < 2; i++)
      view.watched.push_back(send(tlps.request(8'h40, 0, 1, 16'h0100)));
    wait_for(UNTIL_JOBS_OUT, 2, 300, "posted writes taking every PH credit");
    first_offset = -1;
    for (int step = 1; step <= 3; step++) begin
      big = send(tlps.request(8'h40, 0, 1, 16'h0100));
      cycles(60);
      expect_not_sent(big, "posted write without PH credit");
      wait_for(UNTIL_ACLK_EDGE, 0, 4, "aclk edge");
      if (step == 2)
        cycles(1);
      manual_vc = 0;
      manual_amount = '{1, 0, 0, 0};
      manual_credit = 1;
      cycles(step);
      ticket = axi.read(REG_CRD_AVAIL_HDR0);
      wait_for(UNTIL_AXI, ticket, AXI_WAIT, "PH counter read after a return");
      if (axi.record[ticket].address_edge != return_edge + step)
        fail($sformatf("the read was taken %0d edges after the return, not at the end of cycle n + %0d",
                       axi.record[ticket].address_edge - return_edge, step));
      if (axi.result(ticket)[7:0] != ((step == 2) ? 8'd1 : 8'd0))
        fail($sformatf("a PH return in cycle n reads as %0d credits for an AR edge at the end of cycle n + %0d, expected %0d",
                       axi.result(ticket)[7:0], step, (step == 2) ? 1 : 0));
      wait_job(big, 100, "posted write after its PH return");
      offset = int'(model.job_out_cycle[big] - return_cycle);
      $display("AR at the end of cycle n + %0d reads %0d PH, the waiting write's first beat moves in cycle n + %0d",
               step, axi.result(ticket)[7:0], offset);
      if (first_offset >= 0 && offset != first_offset)
        fail($sformatf("a waiting write moves in cycle n + %0d after one return and n + %0d after another", offset,
                       first_offset));
      first_offset = offset;
      wait_idle();
    end
    hold_credit(0, CRD_PH, 0);
    wait_idle();

    lone_np_write();
    idle_pool_no_loss();
    held_reservation_np_wait();
    finish_run();
  endtask

  // an NP write and completions blocked together on VC0 data credits count no loss while no head takes
  // any, so the NP write reserves only after LOSS_LIMIT completions have been picked past it. Returns held,
  // 40 credits, MPS 128 (RP and RC 8), LOSS_LIMIT 4: four 8-credit posted writes leave 8, each one-credit
  // completion needs 1 + 8, the NP write 8 + 16, or 8 + 8 once it holds the reservation. Three returned
  // credits make 11, which lets exactly three completions pass it, with three losses.
  task automatic idle_pool_no_loss();
    int np_write;
    case_name("blocked heads count no loss while no head takes data credits");
    wait_idle();
    set_limits(0, 0, 0, 0, 40);
    link_reload();
    hold_credit(0, CRD_DATA, 1);
    view.watched.delete();
    for (int i = 0; i < 4; i++)
      view.watched.push_back(send(tlps.request(8'h60, 0, 32, 16'h0100)));
    wait_for(UNTIL_JOBS_OUT, 4, 300, "posted writes taking 32 of 40 VC0 data credits");
    view.watched.delete();
    for (int i = 0; i < 4; i++)
      view.watched.push_back(send(tlps.completion(0, 4, 16, 0, 16'h0200, 16'h0100, 'hB0 + i)));
    np_write = send(tlps.request(8'h5B, 0, 32, 16'h0100));
    cycles(100);
    if (view.jobs_out() != 0)
      fail($sformatf("%0d completions of one data credit sent with 8 VC0 data credits left", view.jobs_out()));
    expect_not_sent(np_write, "NP write of 8 data credits with 8 VC0 data credits left");
    send_manual_credit(0, 0, 0, 0, 3);
    cycles(80);
    if (view.jobs_out() != 3)
      fail({$sformatf("%0d of 4 completions sent with 11 VC0 data credits, expected 3: ", view.jobs_out()),
            "the NP write beside them lost only to those picks, fewer than LOSS_LIMIT 4, and counts no loss while ",
            "no head takes data credits, so it may not yet hold the pool reservation"});
    expect_not_sent(np_write, "NP write of 8 data credits with 8 VC0 data credits left");
    hold_credit(0, CRD_DATA, 0);
    wait_job(np_write, 500, "NP write after the data returns");
    wait_idle();
    check_credit_registers("blocked heads count no loss");
    set_limits(0, 2, 8, 8, 0);
    link_reload();
  endtask

  // a completion that holds the VC1 pool reservation keeps back an NP write that can leave only by
  // reserving. Returns held, 64 credits, MPS 512 (RP and RC 32), LOSS_LIMIT 1. A posted write leaves 62,
  // where the 128-DW completion (32 + 32) is blocked. The first one-credit DMWr (1 + 64 over the limit)
  // reserves by waiting and leaves on 1 + 32, the completion loses to it and reserves, and the second DMWr
  // must then wait for the completion, which waits for the returns.
  task automatic held_reservation_np_wait();
    int first_np;
    int second_np;
    int completion;
    case_name("NP write waits while a completion holds the pool reservation");
    wait_idle();
    write_config(512, 64, 0, 8'hF0);
    set_limits(1, 0, 0, 0, 64);
    axi_write(REG_LOSS_LIMIT, 32'h1);
    link_reload();
    hold_credit(1, CRD_DATA, 1);
    view.watched.delete();
    view.watched.push_back(send(tlps.request(8'h60, 4, 8, 16'h0300)));
    wait_for(UNTIL_JOBS_OUT, 1, 300, "posted write taking 2 of 64 VC1 data credits");
    completion = send(tlps.completion(4, 128, 512, 0, 16'h0200, 16'h0300, 'hC0));
    cycles(30);
    expect_not_sent(completion, "completion of 32 data credits with 62 VC1 data credits left");
    first_np = send(tlps.request(8'h5B, 4, 4, 16'h0300));
    wait_job(first_np, 200, "first DMWr, reserving the VC1 pool by waiting");
    second_np = send(tlps.request(8'h5B, 4, 4, 16'h0300));
    cycles(150);
    expect_not_sent(completion, "completion of 32 data credits with 61 VC1 data credits left");
    if (model.job_done.exists(second_np))
      fail({"second DMWr sent while the completion, which lost to the first DMWr with LOSS_LIMIT 1, held the VC1 ",
            "pool reservation: a VC holds one reservation at a time"});
    hold_credit(1, CRD_DATA, 0);
    wait_job(second_np, 500, "second DMWr after the data returns");
    if (!model.job_done.exists(completion) || model.job_out_cycle[completion] > model.job_out_cycle[second_np])
      fail("second DMWr sent before the completion that held the VC1 pool reservation");
    wait_idle();
    check_credit_registers("reservation held by a completion");
    axi_write(REG_LOSS_LIMIT, 32'h4);
    set_limits(1, 4, 1, 4, 64);
    write_config(128, 64, 0, 8'hF0);
    link_reload();
  endtask

  // an NP write alone in its VC with a data limit below 3 * MPS / 16 but not below its need plus RP must
  // reserve the pool and leave. Each loss takes a cycle at the head, so LOSS_LIMIT losses (4 here) and the
  // latency of an empty bridge fit well inside the bound.
  localparam int LONE_NP_BOUND = 300;

  task automatic lone_np_case(string name, int limit, int mps);
    int id;
    longint queued_cycle;
    case_name(name);
    wait_idle();
    write_config(128, 64, 0, 8'hF0);
    set_limits(0, 0, 0, 0, limit);
    link_reload();
    if (mps != 128)
      write_config(mps, 64, 0, 8'hF0);
    queued_cycle = cycle;
    id = send(tlps.request(8'h5B, 0, 4, 16'h0100));
    wait_job(id, LONE_NP_BOUND, $sformatf("%s: DMWr of one data credit, CRD_LIMIT_DATA0 %0d at MPS %0d, LOSS_LIMIT %0d",
                                          name, limit, mps, model.loss_limit));
    $display("%s: first beat on FDI %0d cycles after the DMWr was offered", name, model.job_out_cycle[id] - queued_cycle);
    wait_idle();
    check_credit_registers(name);
  endtask

  task automatic lone_np_write();
    lone_np_case("lone_np_write", 16, 128);
    // limits loaded at MPS 128, then MPS raised to 256 without a reload: 1 + 16 + 16 is over 24, 1 + 16 is not
    lone_np_case("lone_np_write_mps_raise", 24, 256);
    set_limits(0, 2, 8, 8, 0);
    write_config(128, 64, 0, 8'hF0);
    link_reload();
  endtask

  // two or three completions of one read at MPS 128, returning the number of merges the conditions allow
  function automatic int merge_pair(int vc, int index);
    int tc;
    int tag;
    tc = tlps.tc_of(vc, index);
    tag = 'hC0 + 16 * vc + index;
    case (index)
      0: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag)));
        return 1;
      end
      1: begin
        void'(send(tlps.completion(tc, 4, 4096, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 4080, 16, 16'h0200, 16'h0100, tag)));
        return 1;
      end
      2: begin
        void'(send(tlps.completion(tc, 4, 64, 'h70, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 48, 'h00, 16'h0200, 16'h0100, tag)));
        return 1;
      end
      3: begin
        void'(send(tlps.completion(tc, 29, 128, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 3, 12, 116, 16'h0200, 16'h0100, tag)));
        return 1;
      end
      4: begin
        void'(send(tlps.completion(tc, 29, 132, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 16, 116, 16'h0200, 16'h0100, tag)));
        return 0;
      end
      5: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 1, 1)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 1, 1)));
        return 1;
      end
      6: begin
        void'(send(tlps.completion(tc, 4, 34, 2, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 18, 18, 16'h0200, 16'h0100, tag)));
        return 0;
      end
      7: begin
        void'(send(tlps.completion(tc, 4, 48, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 32, 16, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 16, 32, 16'h0200, 16'h0100, tag)));
        return 1;
      end
      8: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 1, 0)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0)));
        return 0;
      end
      9: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 1)));
        return 0;
      end
      10: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 1)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0)));
        return 0;
      end
      11: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b100)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000)));
        return 0;
      end
      12: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b001)));
        return 0;
      end
      13: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag + 1)));
        return 0;
      end
      14: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0201, 16'h0100, tag)));
        return 0;
      end
      15: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000, 0)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000, 1)));
        return 0;
      end
      16: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000, 1)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000, 1)));
        return 1;
      end
      default: begin
        void'(send(tlps.completion(tc, 4, 32, 0, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000, 1)));
        void'(send(tlps.completion(tc, 4, 16, 16, 16'h0200, 16'h0100, tag, 1, 0, 0, 3, 0, 0, 3'b000, 0)));
        return 0;
      end
    endcase
  endfunction

  // two contiguous completions of one read, C1 at Lower Address `la`, returning the job of C1
  function automatic int send_pair(int vc, int tag, int hdr1, int length1, int hdr2, int length2, int la);
    int tc;
    int id;
    tc = tlps.tc_of(vc, tag);
    id = send(tlps.completion(tc, length1, 4 * (length1 + length2), la, 16'h0200, 16'h0100, tag, 1, 0, 0, hdr1));
    void'(send(tlps.completion(tc, length2, 4 * length2, (la + 4 * length1) % 128, 16'h0200, 16'h0100, tag, 1, 0, 0,
                               hdr2)));
    return id;
  endfunction

  // pairs queued behind held CPLH credits, six at a time over both VCs, so that each C2 finds its C1 still
  // queued and ungranted. A shape is the header and Length of C1, those of C2, whether the pair merges, and
  // the Lower Address of C1.
  task automatic merge_rounds(ref int shapes[$][6], input int tag_base, string name);
    int first_jobs[$];
    string misses;
    int missed;
    misses = "";
    missed = 0;
    for (int first = 0; first < shapes.size(); first += 6) begin
      block_class(0, KIND_CPL);
      block_class(1, KIND_CPL);
      first_jobs.delete();
      for (int p = first; p < first + 6 && p < shapes.size(); p++) begin
        first_jobs.push_back(send_pair(p % 2, (tag_base + p) % 256, shapes[p][0], shapes[p][1], shapes[p][2],
                                       shapes[p][3], shapes[p][5]));
        if (model.contiguous_case != "")
          model.contiguous_job[first_jobs[p - first]] = 1;
      end
      cycles(60);
      release_class(0, KIND_CPL);
      release_class(1, KIND_CPL);
      wait_idle();
      foreach (first_jobs[i]) begin
        if (model.job_merged.exists(first_jobs[i]) == (shapes[first + i][4] != 0))
          continue;
        missed++;
        if (missed <= 4)
          add_miss(misses, $sformatf("%0d + %0d DW behind %0d- and %0d-DW headers at LA 0x%02h %s", shapes[first + i][1],
                                     shapes[first + i][3], shapes[first + i][0], shapes[first + i][2],
                                     shapes[first + i][5], (shapes[first + i][4] != 0) ? "left unmerged" : "merged"));
      end
    end
    if (missed > 0)
      fail($sformatf("%s: %0d of %0d pairs left against the merge rule: %s%s", name, missed, shapes.size(), misses,
                     (missed > 4) ? "; ..." : ""));
  endtask

  // A merged pair of CplD with 3 + 12 and 3 + 13 DW at MPS 128, queued behind held CPLH credits together with
  // completions of other reads ahead of it, which fill a flit and place the first DW of the pair at each DW of
  // the next. FDI takes nothing for 30 cycles after the credits return, so that the pair is packed while the
  // output FIFO holds the beats ahead of it. The first of those is 35 DW long, because a TLP boundary meets
  // NOP fill while the output register or skid is still empty. A pair behind 1 to 3 DW of a beat starts at
  // the next beat, as a TLP start that cannot complete the beat behind a residue moves on at once.
  task automatic pair_positions();
    int ahead;
    int size;
    int tag;
    int id;
    int position;
    set_limits(0, 8, 8, 8, 0);
    link_reload();
    write_config(128, 64, 1, 8'hF0);
    for (int start = 0; start < 59; start++) begin
      case_name($sformatf("merged pair of 3 + 12 and 3 + 13 DW from flit beat %0d DW %0d with fdi_pl_trdy low",
                          start / 16, start % 16));
      block_class(0, KIND_CPL);
      trdy_forced = 1;
      trdy_forced_high = 0;
      ahead = start + 59;
      tag = 'h40;
      while (ahead > 0) begin
        size = (ahead > 35) ? 35 : ahead;
        if (ahead - size > 0 && ahead - size < 4)
          size = ahead - 4;
        if (size == 3)
          void'(send(tlps.completion(0, 1, 4, 0, 16'h0200, 16'h0100, tag, 0)));
        else
          void'(send(tlps.completion(0, size - 3, 4 * (size - 3), 0, 16'h0200, 16'h0100, tag)));
        tag++;
        ahead -= size;
      end
      id = send_pair(0, 'h50 + start, 3, 12, 3, 13, 0);
      wait_sent(300);
      cycles(20);
      release_class(0, KIND_CPL);
      cycles(30);
      trdy_forced = 0;
      wait_idle();
      if (!model.job_merged.exists(id))
        fail("the pair of 3 + 12 and 3 + 13 DW left unmerged");
      position = model.job_out_position[id];
      if (position != start && !(start % 16 >= 1 && start % 16 <= 3 && position == start - start % 16 + 16))
        fail($sformatf("the pair started at flit DW %0d", position));
    end
    set_limits(0, 8, 8, 16, 256);
    write_config(128, 64, 0, 8'hF0);
  endtask

  // the two halves of a 128-byte read, and a longer C1 at MPS 512, where C1 with its header ends at DW h2 of
  // a queue beat (h2 the header length of C2), with fdi_pl_trdy low in 15% of the cycles and under stall requests
  task automatic halves_under_pressure();
    int shapes[$][6];
    set_limits(0, 8, 8, 16, 256);
    set_limits(1, 8, 8, 16, 256);
    link_reload();
    for (int mps = 128; mps <= 512; mps += 384) begin
      write_config(mps, 64, 1, 8'h0F);
      shapes.delete();
      for (int h = 3; h <= 8; h++) begin
        if (mps == 128)
          shapes.push_back('{h, 16, h, 16, 1, 0});
        else
          shapes.push_back('{3, 13 + h, h, 16, 1, 0});
      end
      case_name($sformatf("completions ending at the header length of the next, MPS %0d, fdi_pl_trdy low 15%%", mps));
      trdy_percent = 85;
      merge_rounds(shapes, 'h90, current_case);
      trdy_percent = 100;
      case_name($sformatf("completions ending at the header length of the next, MPS %0d, stall requests", mps));
      stall_cycling = 1;
      merge_rounds(shapes, 'h98, current_case);
      stall_cycling_stop();
    end
    write_config(128, 64, 0, 8'hF0);
  endtask

  // completion split and merge
  task automatic test_completions();
    int mps_list[3];
    int rcb_list[2];
    int mps;
    int rcb;
    int lengths[7];
    int addresses[7];
    int length;
    int la;
    int bc;
    int total;
    int merges_before;
    int merges_expected;
    int limits[8];
    mps_list = '{128, 256, 512};
    rcb_list = '{64, 128};
    start_link(128, 64, 0, 8'hF0);

    case_name("split at every MPS and RCB");
    foreach (mps_list[m]) begin
      foreach (rcb_list[r]) begin
        mps = mps_list[m];
        rcb = rcb_list[r];
        write_config(mps, rcb, 0, 8'hF0);
        lengths = '{1, mps / 4, mps / 4 + 1, mps / 2 + 3, 300, 1024, 17};
        addresses = '{3, 0, 16, 'h45, 'h7F, 'h21, 'h3E};
        for (int i = 0; i < 7; i++) begin
          length = lengths[i];
          la = addresses[i];
          if (length == 1024 && !((mps == 128 && rcb == 64) || (mps == 512 && rcb == 128)))
            length = 513;
          bc = 4 * length - (la & 3) + 4 * tlps.range(0, 8);
          if (bc > 4096)
            bc = 4096;
          void'(send(tlps.completion((i % 2 != 0) ? 4 : 0, length % 1024, bc % 4096, la, 16'(16'h0200 + i), 16'h0100,
                                     i, 1, 0, 0, 3 + (i % 3), (i == 4))));
        end
        void'(send(tlps.completion(0, 1, 12, 'h14, 16'h0200, 16'h0100, 9, 0)));
        wait_idle();
      end
    end

    // a long merge sequence at a small CPLH limit
    case_name("DR-03 (merge credits)");
    set_limits(0, 8, 8, 2, 256);
    link_reload();
    write_config(128, 64, 1, 8'hF0);
    model.return_delay = 30;
    merges_before = model.merged_count;
    for (int i = 0; i < 40; i++)
      void'(send(tlps.completion(0, 4, 640 - 16 * i, (16 * i) % 128, 16'h0200, 16'h0100, 'h21)));
    wait_idle();
    if (model.merged_count == merges_before)
      fail("DR-03: no completions were merged");
    $display("DR-03: %0d merges", model.merged_count - merges_before);

    case_name("pairs that must not merge");
    for (int i = 0; i < 6; i++) begin
      // 33 DW at MPS 128
      if (i == 3) begin
        void'(send(tlps.completion(0, 29, 132, 0, 16'h0200, 16'h0100, 'h30)));
        void'(send(tlps.completion(0, 4, 16, 116, 16'h0200, 16'h0100, 'h30)));
        continue;
      end
      void'(send(tlps.completion(0, 4, 64, 0, 16'h0200, 16'h0100, 'h30)));
      case (i)
        0: void'(send(tlps.completion(0, 4, 48, 16, 16'h0200, 16'h0100, 'h31)));
        1: void'(send(tlps.completion(0, 4, 48, 20, 16'h0200, 16'h0100, 'h30)));
        2: void'(send(tlps.completion(0, 4, 40, 16, 16'h0200, 16'h0100, 'h30)));
        4: void'(send(tlps.completion(0, 4, 48, 16, 16'h0201, 16'h0100, 'h30)));
        default: begin
          void'(send(tlps.request(8'h40, 0, 1, 16'h0100)));
          void'(send(tlps.completion(0, 4, 48, 16, 16'h0200, 16'h0100, 'h30)));
        end
      endcase
    end
    wait_idle();

    // contiguous pairs queued behind held CPLH credits, so that each second descriptor finds the first
    // still queued and ungranted: every pair that meets the merge conditions must merge, the others
    // leave with their own headers, EP bit and status
    set_limits(0, 8, 8, 16, 256);
    set_limits(1, 8, 8, 16, 256);
    link_reload();
    for (int round = 0; round < 6; round++) begin
      if (round == 2)
        write_config(128, 64, 1, 8'h0F);
      if (round == 3)
        case_name("DR-26 (poisoned and failed completions)");
      else if (round == 5)
        case_name("NS compared for merges");
      else
        case_name($sformatf("merge conditions, round %0d", round));
      block_class(0, KIND_CPL);
      block_class(1, KIND_CPL);
      merges_before = model.merged_count;
      merges_expected = 0;
      for (int i = 0; i < 3; i++)
        for (int vc = 0; vc < 2; vc++)
          merges_expected += merge_pair(vc, 3 * round + i);
      cycles(60);
      release_class(0, KIND_CPL);
      release_class(1, KIND_CPL);
      wait_idle();
      if (model.merged_count - merges_before != merges_expected)
        fail($sformatf("%0d merges in round %0d, expected %0d", model.merged_count - merges_before, round,
                       merges_expected));
    end

    // the pair fits while hdr_dw(C1) + L1 + L2 is at most 59: C1 of 45 DW behind a 3-DW header or 44 DW
    // behind a 4-DW header, and C2 of 11 or 12 DW, bring the pair to 59 or 60 DW
    case_name("merge fit at MPS 256");
    write_config(256, 64, 1, 8'h0F);
    block_class(0, KIND_CPL);
    block_class(1, KIND_CPL);
    merges_before = model.merged_count;
    for (int vc = 0; vc < 2; vc++) begin
      for (int h = 3; h <= 4; h++) begin
        void'(send(tlps.completion(tlps.tc_of(vc, h), 48 - h, 224, 0, 16'h0200, 16'h0100, 'hB0 + h, 1, 0, 0, h)));
        void'(send(tlps.completion(tlps.tc_of(vc, h), 8 + h, 4 * (8 + h), (4 * (48 - h)) % 128, 16'h0200, 16'h0100,
                                   'hB0 + h)));
      end
    end
    cycles(60);
    release_class(0, KIND_CPL);
    release_class(1, KIND_CPL);
    wait_idle();
    if (model.merged_count - merges_before != 2)
      fail($sformatf("%0d merges at the 59-DW fit, expected 2", model.merged_count - merges_before));

    // a data pool of RP plus one full piece: every full piece, unsplit completion of MPS and merged pair
    // at MPS 128 is eligible only with every credit home, where its need plus RP equals the pool, and
    // returns of one credit walk the pool through every value below that
    case_name("completions at the exact data need");
    credit_data_chunk = 1;
    for (int m = 0; m < 3; m++) begin
      mps = mps_list[m];
      write_config(mps, 64, 1, 8'hF0);
      set_limits(0, 16, 16, 4, mps / 8);
      set_limits(1, 16, 16, 4, mps / 8);
      link_reload();
      merges_before = model.merged_count;
      for (int vc = 0; vc < 2; vc++) begin
        // a pair of 32 DW at MPS 128 and 56 DW above
        length = (mps == 128) ? 29 : 45;
        total = (mps == 128) ? 32 : 56;
        void'(send(tlps.completion(tlps.tc_of(vc, m), 3 * mps / 4, 3 * mps, 0, 16'h0200, 16'h0100, 'hD0 + vc)));
        void'(send(tlps.completion(tlps.tc_of(vc, m), length, 4 * total, 0, 16'h0200, 16'h0100, 'hD2 + vc)));
        void'(send(tlps.completion(tlps.tc_of(vc, m), total - length, 4 * (total - length), (4 * length) % 128,
                                   16'h0200, 16'h0100, 'hD2 + vc)));
        void'(send(tlps.completion(tlps.tc_of(vc, m), mps / 4, mps, 0, 16'h0200, 16'h0100, 'hD4 + vc)));
        void'(send(tlps.completion(tlps.tc_of(vc, m), (mps - 32) / 4 + mps / 2, 3 * mps - 32, 32, 16'h0200, 16'h0100,
                                   'hD6 + vc)));
      end
      wait_idle(10000);
      if (model.merged_count - merges_before != 2)
        fail($sformatf("%0d merges at MPS %0d behind the exact-need pieces, expected 2", model.merged_count - merges_before,
                       mps));
    end
    credit_data_chunk = 4095;

    // every debit counted exactly: with the returns held, the counters must read the limits less the
    // needs of what left, for split pieces, merged pairs, completions, posted and non-posted writes
    case_name("credit accounting with returns held");
    write_config(128, 64, 1, 8'hF0);
    set_limits(0, 100, 100, 100, 2000);
    set_limits(1, 100, 100, 100, 2000);
    link_reload();
    for (int v = 0; v < 2; v++)
      for (int t = 0; t < 4; t++)
        hold_credit(v, t, 1);
    for (int vc = 0; vc < 2; vc++) begin
      for (int i = 0; i < 8; i++) begin
        la = 4 * tlps.range(0, 31);
        length = tlps.range(33, 200);
        void'(send(tlps.completion(tlps.tc_of(vc, i), length, 4 * length - (la & 3), la, 16'h0200, 16'h0100, 'hE0 + i)));
        length = tlps.range(1, 12);
        void'(send(tlps.completion(tlps.tc_of(vc, i), length, 8 * length, 0, 16'h0200, 16'h0100, 'hE8 + i)));
        void'(send(tlps.completion(tlps.tc_of(vc, i), length, 4 * length, 4 * length, 16'h0200, 16'h0100, 'hE8 + i)));
        void'(send(tlps.request(8'h60, tlps.tc_of(vc, i), tlps.range(1, 32), 16'h0100)));
        void'(send(tlps.request(8'h7B, tlps.tc_of(vc, i), tlps.range(1, 32), 16'h0100)));
      end
    end
    wait_sent(4000);
    wait_for(UNTIL_IDLE_HELD, 0, 4000, "traffic with the returns held");
    check_credit_registers("every debit with the returns held");
    for (int v = 0; v < 2; v++)
      for (int t = 0; t < 4; t++)
        hold_credit(v, t, 0);
    wait_idle();
    check_credit_registers("every credit home");

    // one head of each kind picked at data limits whose bits differ in every place
    case_name("heads at data limits across the counter width");
    limits = '{4095, 2049, 1030, 515, 260, 130, 67, 40};
    foreach (limits[k]) begin
      set_limits(0, 32, 32, 2, limits[k]);
      set_limits(1, 32, 32, 2, limits[k]);
      link_reload();
      block_class(0, KIND_CPL);
      block_class(1, KIND_CPL);
      merges_before = model.merged_count;
      for (int vc = 0; vc < 2; vc++) begin
        void'(send(tlps.completion(tlps.tc_of(vc, k), 4, 32, 0, 16'h0200, 16'h0100, 'hF0 + vc)));
        void'(send(tlps.completion(tlps.tc_of(vc, k), 4, 16, 16, 16'h0200, 16'h0100, 'hF0 + vc)));
        void'(send(tlps.completion(tlps.tc_of(vc, k), 70, 280, 12, 16'h0200, 16'h0100, 'hF2 + vc)));
        void'(send(tlps.request(8'h60, tlps.tc_of(vc, k), 16, 16'h0100)));
        void'(send(tlps.request(8'h5B, tlps.tc_of(vc, k), 4, 16'h0100)));
      end
      cycles(40);
      release_class(0, KIND_CPL);
      release_class(1, KIND_CPL);
      wait_idle();
      if (model.merged_count - merges_before != 2)
        fail($sformatf("%0d merges at data limit %0d, expected 2", model.merged_count - merges_before, limits[k]));
      check_credit_registers("heads at data limits");
    end

    set_limits(0, 8, 8, 2, 256);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
    write_config(128, 64, 1, 8'hF0);

    // merge disabled
    case_name("merge disabled");
    write_config(128, 64, 0, 8'hF0);
    merges_before = model.merged_count;
    for (int i = 0; i < 16; i++)
      void'(send(tlps.completion(0, 4, 256 - 16 * i, (16 * i) % 128, 16'h0200, 16'h0100, 'h22)));
    wait_idle();
    if (model.merged_count != merges_before)
      fail("completions merged with merge_en clear");
    model.return_delay = 12;

    split_bubbles();
    unit_gaps();
    merge_shapes();
    merge_two_halves();
    halves_under_pressure();
    pair_positions();
    stalls_in_long_completions();
    finish_run();
  endtask

  // 40 CplD of 1,024 DW back to back into CPL VC0 with every credit infinite, so that every piece after the
  // first is read from data written long before. FDI may go low only between flits. At MPS 512 and MPS 128
  // with LA 0 it must carry a beat in each of the first 1,500 cycles, and in every setting a completion may
  // take no more cycles on FDI than the reads of its pieces, or than its flit space where that is larger.
  localparam int BUBBLE_WINDOW = 1500;

  // Allow one cycle for the beat that the last piece shares with the next completion, and one for the
  // short beat 3, which lets a run of 16-DW reads fall a beat behind.
  localparam int BUBBLE_SLACK = 2;

  function automatic void add_miss(ref string misses, input string item);
    if (misses != "")
      misses = {misses, "; "};
    misses = {misses, item};
  endfunction

  // read cycles of a completion's pieces, each piece as queued from a beat boundary
  function automatic int piece_reads(int mps, int rcb, int la, int length, int hdr_dw);
    int reads;
    int first;
    int start;
    int rest;
    int size;
    int lane;
    if (length <= mps / 4)
      return (hdr_dw + length + 15) / 16;
    first = (mps - (la & (rcb - 1) & ~3)) / 4;
    reads = (hdr_dw + first + 15) / 16;
    start = hdr_dw + first;
    rest = length - first;
    while (rest > 0) begin
      size = (rest < mps / 4) ? rest : mps / 4;
      lane = start % 16;
      reads += (lane + size + 15) / 16;
      if (lane < hdr_dw)
        reads++;
      start += size;
      rest -= size;
    end
    return reads;
  endfunction

  task automatic split_bubbles();
    int mps_list[5];
    int rcb_list[5];
    int la_list[5];
    bit every_cycle[5];
    int ids[$];
    int high;
    int low_inside;
    int first_low;
    bit ran_out;
    int pieces_dw;
    int reads;
    int flit_cycles;
    int span;
    int bound;
    int worst;
    int worst_id;
    string label;
    string misses;
    mps_list = '{512, 128, 512, 512, 256};
    rcb_list = '{64, 64, 64, 128, 64};
    la_list = '{0, 0, 'h45, 'h45, 'h21};
    every_cycle = '{1, 1, 0, 0, 0};
    case_name("split_bubbles");
    set_limits(0, 0, 0, 0, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
    misses = "";
    foreach (mps_list[v]) begin
      write_config(mps_list[v], rcb_list[v], 0, 8'hF0);
      label = $sformatf("CTRL 0x%0h, LA 0x%02h", ctrl_value(mps_list[v], rcb_list[v], 0), la_list[v]);
      ids.delete();
      for (int i = 0; i < 40; i++)
        ids.push_back(send(tlps.completion(0, 0, 4096 - (la_list[v] & 3), la_list[v], 16'h0200, 16'h0100, i)));
      wait_for(UNTIL_MOVED, model.beats_moved + 1, 400, "split_bubbles: no beat on FDI");

      // every cycle from the first beat until idle
      high = 0;
      low_inside = 0;
      first_low = -1;
      ran_out = 1;
      for (int c = 0; !view.met(UNTIL_IDLE, 0); c++) begin
        if (c > 8000)
          fail($sformatf("split_bubbles: not idle 8000 cycles after the first beat at %s", label));
        if (c < BUBBLE_WINDOW && view.fdi_valid)
          high++;
        if (!view.fdi_valid && (model.in_tlp || model.flit_beat != 0)) begin
          low_inside++;
          if (first_low < 0)
            first_low = int'(view.cycle);
        end
        if (c == BUBBLE_WINDOW - 1)
          ran_out = model.job_done.exists(ids[ids.size() - 1]);
        cycles(1);
      end
      if (ran_out)
        fail($sformatf("split_bubbles: the completions ran out inside the window at %s", label));

      // first beat of the first piece to the last beat of the last piece, against the read supply
      pieces_dw = 0;
      foreach (ids[i])
        if (model.job_out_dw[ids[i]] > pieces_dw)
          pieces_dw = model.job_out_dw[ids[i]];
      reads = piece_reads(mps_list[v], rcb_list[v], la_list[v], 1024, 3);
      flit_cycles = (4 * pieces_dw + 58) / 59;
      bound = ((reads > flit_cycles) ? reads : flit_cycles) + BUBBLE_SLACK;
      worst = 0;
      worst_id = -1;
      foreach (ids[i]) begin
        if (!model.job_done.exists(ids[i]))
          fail($sformatf("split_bubbles: completion %0d not sent at %s", i, label));
        span = int'(model.job_last_cycle[ids[i]] - model.job_out_cycle[ids[i]]) + 1;
        if (span > worst) begin
          worst = span;
          worst_id = i;
        end
      end
      $display("split_bubbles %s: fdi_lp_valid high %0d of the first %0d cycles, low %0d cycles inside a flit or TLP",
               label, high, BUBBLE_WINDOW, low_inside);
      $display("split_bubbles %s: longest completion %0d cycles on FDI (number %0d), pieces read in %0d cycles, bound %0d",
               label, worst, worst_id, reads, bound);
      if (every_cycle[v] && high < BUBBLE_WINDOW)
        add_miss(misses, $sformatf("fdi_lp_valid high %0d of %0d cycles at %s", high, BUBBLE_WINDOW, label));
      if (low_inside > 0)
        add_miss(misses, $sformatf("fdi_lp_valid low %0d cycles inside a flit or TLP at %s, first at cycle %0d",
                                   low_inside, label, first_low));
      if (worst > bound)
        add_miss(misses, $sformatf("completion %0d takes %0d cycles on FDI, bound %0d, at %s", worst_id, worst,
                                   bound, label));
    end
    if (misses != "")
      fail({"split_bubbles: ", misses});
    write_config(128, 64, 0, 8'hF0);
  endtask

  // Pairs at MPS 512 with C1 and C2 (header included) inside one queue beat, ending on a beat boundary or
  // spanning beats, with headers of 3 to 8 DW, and the two halves of 128-byte reads at RCB 64 (16 + 16,
  // 16 + 8, 8 + 16 and 24 + 8 DW) at Lower Address 0, 32, 64 and 96. Every one merges.
  task automatic merge_shapes();
    int shapes[$][6];
    case_name("merge shapes at MPS 512");
    set_limits(0, 8, 8, 16, 256);
    set_limits(1, 8, 8, 16, 256);
    link_reload();
    write_config(512, 64, 1, 8'h0F);
    shapes = '{'{3, 13, 3, 4, 1, 0}, '{8, 8, 3, 4, 1, 0}, '{3, 29, 3, 4, 1, 0}, '{6, 26, 5, 11, 1, 0},
               '{3, 4, 3, 13, 1, 0}, '{4, 4, 8, 8, 1, 0}, '{3, 45, 3, 11, 1, 0}, '{3, 14, 3, 4, 1, 0},
               '{8, 9, 3, 4, 1, 0}, '{3, 28, 3, 4, 1, 0}, '{3, 30, 3, 4, 1, 0}, '{3, 4, 3, 14, 1, 0},
               '{3, 4, 8, 9, 1, 0}, '{3, 13, 3, 14, 1, 0}, '{3, 28, 3, 28, 1, 0}, '{5, 44, 3, 4, 1, 0}};
    for (int la = 0; la < 128; la += 32) begin
      shapes.push_back('{3, 16, 3, 16, 1, la});
      shapes.push_back('{3, 16, 3, 8, 1, la});
      shapes.push_back('{3, 8, 3, 16, 1, la});
      shapes.push_back('{3, 24, 3, 8, 1, la});
    end
    merge_rounds(shapes, 'h60, "merge shapes at MPS 512");
    write_config(128, 64, 0, 8'hF0);
  endtask

  // A Cpl takes the only CPLH credit of VC0, then two CplD of 16 DW that complete one 128-byte read queue
  // behind it until one credit returns. They must leave as one CplD of 32 DW with the header of the first.
  task automatic merge_two_halves();
    int id;
    int merges_before;
    int out_before;
    case_name("two 64-byte completions of one read");
    set_limits(0, 0, 0, 1, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
    write_config(512, 64, 1, 8'hF0);
    hold_credit(0, CRD_CPLH, 1);
    id = send(tlps.completion(0, 1, 4, 0, 16'h0200, 16'h0100, 'h70, 0));
    wait_job(id, 300, "two 64-byte completions of one read: Cpl");
    merges_before = model.merged_count;
    out_before = model.out_count;
    id = send_pair(0, 'h71, 3, 16, 3, 16, 0);
    cycles(60);
    expect_not_sent(id, "two 64-byte completions of one read: CplD sent without a CPLH credit");
    hold_credit(0, CRD_CPLH, 0);
    wait_idle();
    if (model.out_count - out_before != 1 || model.merged_count - merges_before != 1)
      fail($sformatf("two 64-byte completions of one read: %0d TLPs left FDI (%0d merged), expected one CplD of 32 DW with the first header",
                     model.out_count - out_before, model.merged_count - merges_before));
    write_config(128, 64, 0, 8'hF0);
  endtask

  // six CplD of 1,024 DW back to back into CPL VC0, whose pieces are read from data written long before
  task automatic long_completions(int hdr_dw, int la);
    for (int i = 0; i < 6; i++)
      void'(send(tlps.completion(0, 0, 4096 - (la & 3), la, 16'h0200, 16'h0100, 'h80 + i, 1, 0, 0, hdr_dw)));
    wait_idle(8000);
  endtask

  task automatic stall_cycling_stop();
    int n;
    stall_cycling = 0;
    for (n = 0; stall_raised || stall_request || view.stallack; n++) begin
      if (n > 400)
        fail("stall request not acknowledged");
      cycles(1);
    end
  endtask

  task automatic flit_faults_start();
    flit_faults_counted = 1;
    flit_faults = 0;
    stall_rises_boundary = 0;
    stall_rises_between = 0;
    stall_rises_inside = 0;
  endtask

  // the faults of the flit rule since flit_faults_start, as one failure
  function automatic void flit_faults_end(string what, int cases_hit, int cases);
    flit_faults_counted = 0;
    if (stall_rises_boundary + stall_rises_between + stall_rises_inside > 0)
      $display("%s: %0d stall requests at the last beat of a flit, %0d with no flit in progress, %0d inside a flit",
               what, stall_rises_boundary, stall_rises_between, stall_rises_inside);
    if (flit_faults > 0)
      fail($sformatf("%s: fdi_lp_valid low in %0d cycles inside flits, in %0d of %0d cases; first: %s", what,
                     flit_faults, cases_hit, cases, flit_fault_first));
  endfunction

  // The adapter raises the stall request every 20 to 60 cycles while six long completions leave, at CTRL 0x1
  // with every credit infinite. After each stall the flit in progress and the next must go on without a gap.
  task automatic stalls_in_long_completions();
    case_name("stall requests during six 4-KB completions at CTRL 0x1");
    set_limits(0, 0, 0, 0, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
    write_config(256, 64, 0, 8'hF0);
    flit_faults_start();
    stall_cycling = 1;
    long_completions(4, 0);
    stall_cycling_stop();
    flit_faults_end(current_case, (flit_faults > 0) ? 1 : 0, 1);
    write_config(128, 64, 0, 8'hF0);
  endtask

  // the same for random MPS, RCB, header length and Lower Address, under stall requests or with
  // fdi_pl_trdy low in about 15% of the cycles
  task automatic long_completion_cases(string name, int count, bit stalls);
    int mps_list[3];
    int mps;
    int rcb;
    int hdr_dw;
    int la;
    int faults_before;
    int hit;
    mps_list = '{128, 256, 512};
    set_limits(0, 0, 0, 0, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
    flit_faults_start();
    hit = 0;
    for (int i = 0; i < count; i++) begin
      mps = mps_list[tlps.range(0, 2)];
      rcb = (tlps.range(0, 1) == 1) ? 128 : 64;
      hdr_dw = tlps.range(3, 8);
      la = tlps.range(0, 127);
      case_name($sformatf("%s, CTRL 0x%0h, %0d-DW headers, LA 0x%02h", name, ctrl_value(mps, rcb, 0), hdr_dw, la));
      write_config(mps, rcb, 0, 8'hF0);
      faults_before = flit_faults;
      if (stalls)
        stall_cycling = 1;
      else
        trdy_percent = 85;
      long_completions(hdr_dw, la);
      if (stalls)
        stall_cycling_stop();
      trdy_percent = 100;
      if (flit_faults > faults_before)
        hit++;
    end
    flit_faults_end(name, hit, count);
    write_config(128, 64, 0, 8'hF0);
  endtask

  // merged pairs and NP writes queued behind held header credits, so that each is read from data written
  // long before: no beat may be missing inside any of them. The pairs are at MPS 512, with headers of 3 to 8
  // DW on either side. With its header C1 has one payload DW, a full queue beat, 32 or 48 DW, and C2 one
  // payload DW or a full beat (11 DW of payload behind 48).
  task automatic unit_gaps();
    int id;
    int hdr2;
    int ends[4];
    int length2;
    int shapes[$][6];
    case_name("unit_gaps");
    set_limits(0, 8, 8, 4, 0);
    set_limits(1, 8, 8, 4, 0);
    link_reload();
    write_config(512, 64, 1, 8'hF0);
    model.contiguous_case = "unit_gaps";
    block_class(0, KIND_NP);
    for (int i = 0; i < 4; i++) begin
      id = send(tlps.request((i % 2 != 0) ? 8'h7B : 8'h5B, 0, 128 - 3 * i, 16'h0100));
      model.contiguous_job[id] = 1;
    end
    cycles(80);
    release_class(0, KIND_NP);
    wait_idle();

    for (int hdr1 = 3; hdr1 <= 8; hdr1++) begin
      ends = '{hdr1 + 1, 16, 32, 48};
      for (int side = 0; side < 2; side++) begin
        hdr2 = (side == 0) ? hdr1 : 11 - hdr1;
        foreach (ends[e]) begin
          for (int full = 0; full < 2; full++) begin
            length2 = full ? 16 - hdr2 : 1;
            if (ends[e] + length2 > 59)
              length2 = 59 - ends[e];
            shapes.push_back('{hdr1, ends[e] - hdr1, hdr2, length2, 1, 0});
          end
        end
      end
    end
    merge_rounds(shapes, 'h00, "unit_gaps");
    model.contiguous_case = "";
    write_config(128, 64, 0, 8'hF0);
  endtask

  // FDI stall handshake and link state changes
  // clk edge at which the next beat offered at the west edge is accepted
  task automatic wait_accept(string what);
    accept_edge = 0;
    accept_watch = 1;
    view.accepted = 0;
    wait_for(UNTIL_ACCEPT, 0, 200, what);
  endtask

  // Five posted writes wait behind held PH credits with fdi_pl_trdy low. Once the credits return, FDI takes
  // two beats, `shift` cycles after the first is offered, and then nothing for 40 cycles, so that the reads
  // behind them run the output path down to its last free place.
  task automatic path_fill_case(int lengths[5], int shift);
    int n;
    block_class(0, KIND_P);
    trdy_forced = 1;
    trdy_forced_high = 0;
    view.watched.delete();
    for (int i = 0; i < 5; i++)
      view.watched.push_back(send(tlps.request(8'h60, 0, lengths[i], 16'h0100)));
    wait_sent(300);
    cycles(10);
    release_class(0, KIND_P);
    for (n = 0; !view.fdi_valid; n++) begin
      if (n > 200)
        fail("no beat offered within 200 cycles of the PH returns");
      cycles(1);
    end
    cycles(shift);
    trdy_forced_high = 1;
    cycles(2);
    trdy_forced_high = 0;
    cycles(40);
    trdy_forced = 0;
    wait_for(UNTIL_JOBS_OUT, 5, 400, current_case);
    wait_idle();
  endtask

  // writes of 64, 48, 160, 48 and 160 bytes, then units of 1 to 4 beats whose last chunk often spills
  task automatic path_fill_cases();
    int lengths[5];
    int payloads[9];
    payloads = '{1, 12, 13, 16, 17, 28, 40, 44, 57};
    write_config(512, 64, 0, 8'hF0);
    for (int shift = 0; shift <= 6; shift++) begin
      case_name($sformatf("output path filled behind two beats taken, writes of 20, 16, 44, 16 and 44 DW, delay %0d",
                          shift));
      path_fill_case('{16, 12, 40, 12, 40}, shift);
    end
    for (int k = 0; k < 14; k++) begin
      foreach (lengths[i])
        lengths[i] = payloads[tlps.range(0, 8)];
      case_name($sformatf("output path filled behind two beats taken, writes of %0d, %0d, %0d, %0d and %0d DW, delay %0d",
                          lengths[0] + 4, lengths[1] + 4, lengths[2] + 4, lengths[3] + 4, lengths[4] + 4, k % 7));
      path_fill_case(lengths, k % 7);
    end
  endtask

  // Posted writes whose full beats make `held` beats wait with fdi_pl_trdy low, and the state then leaves
  // Active for Retrain without the stall acknowledge. A beat that the next TLP would complete stays in the
  // packer, so the writes end on a beat boundary. After LinkError, Reset and the reloading entry into
  // Active, the TLPs still queued and those admitted afterwards must all leave.
  // Every TLP of the case is picked and none is completely sent when the state leaves Active, so each is
  // dropped then: DROP_COUNT adds them and ERROR[4] is set while the state is still Retrain, and none of them
  // leaves FDI after the reload.
  task automatic flush_with_path_held(int held);
    int dw_total;
    longint moved;
    int ids[$];
    logic [31:0] drops_before;
    logic [31:0] value;
    case_name($sformatf("Retrain without stall acknowledge with %0d beats held in the output path", held));
    wait_idle();
    axi_write(REG_ERROR, 32'h10);
    axi_read(REG_DROP_COUNT, drops_before);
    trdy_forced = 1;
    trdy_forced_high = 0;
    moved = model.beats_moved;
    dw_total = 59 * (held / 4) + 16 * (held % 4);
    if (dw_total > 132) begin
      ids.push_back(send(tlps.request(8'h60, 0, 100, 16'h0100)));
      dw_total -= 104;
    end
    ids.push_back(send(tlps.request(8'h60, 0, dw_total - 4, 16'h0100)));
    wait_sent(300);
    cycles(40);
    if (model.beats_moved != moved || !view.fdi_valid)
      fail($sformatf("%0d beats taken with fdi_pl_trdy low, fdi_lp_valid %b", model.beats_moved - moved,
                     view.fdi_valid));
    link_leaving = 1;
    cycles(4);
    link_state = STATE_RETRAIN;
    cycles(12);
    if (!fdi_lp_linkerror)
      fail("fdi_lp_linkerror low after leaving Active without the stall acknowledge");
    expect_register(REG_DROP_COUNT, drops_before + 32'(ids.size()),
                    $sformatf("DROP_COUNT in Retrain after leaving Active without the stall acknowledge with %0d beats held",
                              held));
    axi_read(REG_ERROR, value);
    if (!value[4])
      fail($sformatf("ERROR flit_dropped not set in Retrain after leaving Active without the stall acknowledge with %0d beats held",
                     held));
    link_state = STATE_LINKERROR;
    cycles(10);
    link_state = STATE_RESET;
    cycles(6);
    trdy_forced = 0;
    link_up();
    view.watched.delete();
    view.watched.push_back(send(tlps.request(8'h60, 0, 40, 16'h0100)));
    view.watched.push_back(send(tlps.request(8'h20, 0, 1, 16'h0100)));
    view.watched.push_back(send(tlps.completion(0, 16, 64, 0, 16'h0200, 16'h0300, 'hE0 + held)));
    wait_for(UNTIL_JOBS_OUT, 3, 400, "TLPs admitted after the reload");
    wait_idle();
    foreach (ids[i])
      expect_dropped(ids[i], $sformatf("TLP held in the output path at the change out of Active (%0d beats held)", held));
  endtask

  // The stall handshake stops a long posted write after its first flit, so that it is picked and not
  // completely sent while fdi_lp_stallack is high. Through Retrain, or straight from Active, the state then
  // shows Reset, LinkError or Disabled: nothing is dropped before that state, the write is dropped in its
  // first cycle (DROP_COUNT adds one and ERROR[4] is set), fdi_lp_linkerror stays low, and after the reload
  // the write never leaves FDI while the next TLP starts a new flit.
  task automatic stall_then_loss(logic [3:0] loss, bit through_retrain);
    int id;
    logic [31:0] drops_before;
    logic [31:0] value;
    string what;
    what = $sformatf("stall acknowledge, then %s state %h", through_retrain ? "Retrain and" : "straight to", loss);
    case_name(what);
    wait_idle();
    axi_write(REG_ERROR, 32'h10);
    axi_read(REG_DROP_COUNT, drops_before);
    id = send(tlps.request(8'h40, 0, 100, 16'h0100));
    wait_for(UNTIL_MOVED, model.beats_moved + 1, 200, {what, ": no beat on FDI"});
    stall_on();
    expect_not_sent(id, {what, ": the write ended before the stall acknowledge"});
    link_leaving = 1;
    cycles(4);
    if (through_retrain) begin
      link_state = STATE_RETRAIN;
      cycles(8);
      expect_register(REG_DROP_COUNT, drops_before, {what, ": DROP_COUNT in Retrain after the stall acknowledge"});
    end
    link_state = loss;
    cycles(8);
    expect_register(REG_DROP_COUNT, drops_before + 32'd1, {what, ": DROP_COUNT at the state"});
    axi_read(REG_ERROR, value);
    if (!value[4])
      fail({what, ": ERROR flit_dropped not set"});
    if (fdi_lp_linkerror)
      fail({what, ": fdi_lp_linkerror high"});
    stall_off();
    link_up();
    view.watched.delete();
    view.watched.push_back(send(tlps.request(8'h40, 0, 8, 16'h0100)));
    wait_for(UNTIL_JOBS_OUT, 1, 300, {what, ": posted write after the reload"});
    wait_idle();
    expect_dropped(id, {what, ": the write picked before the state"});
  endtask

  task automatic test_fdi_link();
    logic [3:0] states[7];
    logic [31:0] value;
    logic [31:0] counters_header;
    logic [31:0] counters_data;
    int id;
    int blocked[$];
    bit found;
    longint moved;
    int latency;
    set_limits(0, 16, 8, 16, 512);
    start_link(512, 64, 0, 8'hF0);

    case_name("stall handshakes during traffic");
    add_link_traffic(30);
    for (int i = 0; i < 5; i++) begin
      cycles(tlps.range(40, 120));
      stall_on();
      cycles(tlps.range(4, 30));
      stall_off();
    end
    wait_idle();

    // the request rises in the cycle in which beat 3 of a flit moves, with more flits queued
    case_name("stall request at the last beat of a flit");
    add_link_traffic(30);
    for (int i = 0; i < 8; i++) begin
      cycles(tlps.range(20, 50));
      found = 0;
      for (int n = 0; n < 400 && !found; n++) begin
        @(sampled);
        #(period_ns * 0.1);
        found = model.flit_beat == 3 && fdi_lp_valid;
      end
      if (!found)
        fail("stall request at the last beat of a flit: no beat 3 offered within 400 cycles");
      stall_request = 1;
      moved = model.beats_moved;
      cycles(1);
      if (model.beats_moved != moved + 1 || model.flit_beat != 0)
        fail($sformatf("stall request at the last beat of a flit: beat 3 did not move in cycle %0d", cycle));
      cycles(2);
      if (!view.stallack)
        fail($sformatf("stall request at the last beat of a flit: fdi_lp_stallack low in cycle %0d, two cycles after the request rose",
                       cycle));
      cycles(tlps.range(1, 8));
      stall_off();
    end
    wait_idle();

    // an idle bridge with one TLP on its way to FDI: the request rises in each cycle up to the one in which the
    // first beat would be offered
    case_name("stall request between flits");
    id = send(tlps.request(8'h40, 0, 8, 16'h0100));
    wait_accept("stall request between flits: TLP not accepted");
    latency = 0;
    while (!view.fdi_valid) begin
      cycles(1);
      if (++latency > 40)
        fail("stall request between flits: no beat offered within 40 cycles of the acceptance");
    end
    wait_job(id, 100, "stall request between flits");
    wait_idle();
    for (int delay = 1; delay <= latency; delay++) begin
      id = send(tlps.request(8'h40, 0, 8, 16'h0100));
      wait_accept("stall request between flits: TLP not accepted");
      cycles(delay - 1);
      stall_request = 1;
      cycles(6);
      stall_off();
      wait_job(id, 100, "stall request between flits");
      wait_idle();
    end

    case_name("stall requests at random times");
    stall_rises_boundary = 0;
    stall_rises_between = 0;
    stall_rises_inside = 0;
    for (int i = 0; i < 60; i++) begin
      if (i % 20 == 0)
        add_link_traffic(15);
      trdy_percent = (i < 30) ? 100 : 75;
      cycles(tlps.range(2, 24));
      stall_on();
      cycles(tlps.range(1, 6));
      stall_off();
    end
    trdy_percent = 100;
    $display("stall requests: %0d at the last beat of a flit, %0d with no flit in progress, %0d inside a flit",
             stall_rises_boundary, stall_rises_between, stall_rises_inside);
    wait_idle();

    case_name("Retrain through the stall handshake keeps data, framing and credits");
    add_link_traffic(10);
    cycles(100);
    hold_credit(0, CRD_PH, 1);
    retrain_enter();
    cycles(26);
    retrain_exit();
    wait_idle();
    check_credit_registers("after Retrain");
    hold_credit(0, CRD_PH, 0);
    wait_idle();

    // every PH credit of VC0 in use, the returns reach the bridge only after the state has left Active
    case_name("DR-23 (returns during retrain)");
    set_limits(0, 8, 8, 16, 512);
    link_reload();
    hold_credit(0, CRD_PH, 1);
    view.watched.delete();
    for (int i = 0; i < 8; i++)
      view.watched.push_back(send(tlps.request(8'h40, 0, 4, 16'h0100)));
    wait_for(UNTIL_JOBS_OUT, 8, 400, "DR-23 posted writes");
    for (int i = 0; i < 4; i++)
      blocked.push_back(send(tlps.request(8'h40, 0, 4, 16'h0100)));
    cycles(40);
    foreach (blocked[i])
      expect_not_sent(blocked[i], "DR-23 posted write without PH credit");
    expect_register(REG_CRD_AVAIL_HDR0, {8'h00, 8'(model.avail(0, CRD_CPLH)), 8'(model.avail(0, CRD_NPH)), 8'h00},
                    "DR-23 PH credits used up");
    retrain_enter();
    hold_credit(0, CRD_PH, 0);
    wait_for(UNTIL_CREDITS_BACK, 0, 200, "DR-23 returns during Retrain");
    cycles(8);
    check_credit_registers("DR-23 returns counted in Retrain");
    retrain_exit();
    view.watched = blocked;
    wait_for(UNTIL_JOBS_OUT, blocked.size(), 300, "DR-23 posted writes after Retrain");
    wait_idle();
    set_limits(0, 16, 8, 16, 512);
    link_reload();

    // through the stall handshake into each state other than Active: the credits are kept, a return is
    // counted there, and the way back sends without a reload
    case_name("credits kept in every state");
    states = '{4'h3, 4'h4, 4'h8, 4'h9, 4'hB, 4'h5, 4'hE};
    foreach (states[i]) begin
      hold_credit(0, CRD_PH, 1);
      view.watched.delete();
      for (int k = 0; k < 3; k++)
        view.watched.push_back(send(tlps.request(8'h40, 0, 4, 16'h0100)));
      wait_for(UNTIL_JOBS_OUT, 3, 300, "posted writes before the state change");
      wait_idle();
      stall_on();
      link_leaving = 1;
      cycles(4);
      link_state = states[i];
      cycles(6);
      send_manual_credit(0, 2, 0, 0, 0);
      cycles(4);
      check_credit_registers($sformatf("return counted in state %h", states[i]));
      link_state = STATE_ACTIVE;
      cycles(4);
      link_leaving = 0;
      stall_off();
      hold_credit(0, CRD_PH, 0);
      id = send(tlps.request(8'h40, 0, 4, 16'h0100));
      wait_job(id, 300, $sformatf("posted write after state %h", states[i]));
      wait_idle();
      check_credit_registers($sformatf("credits kept through state %h", states[i]));
    end

    // a reserved state code left without the stall acknowledge is a flush, and is never a source of a reload
    case_name("reserved state without stall acknowledge");
    hold_credit(0, CRD_PH, 1);
    add_link_traffic(4);
    cycles(60);
    link_leaving = 1;
    cycles(4);
    link_state = 4'h6;
    cycles(12);
    if (!fdi_lp_linkerror)
      fail("fdi_lp_linkerror low after leaving Active for a reserved state without the stall acknowledge");
    axi_read(REG_CRD_AVAIL_HDR0, counters_header);
    link_state = STATE_ACTIVE;
    cycles(40);
    expect_register(REG_CRD_AVAIL_HDR0, counters_header, "entry into Active from a reserved state during the hold");
    link_state = STATE_LINKERROR;
    cycles(10);
    hold_credit(0, CRD_PH, 0);
    link_up();
    add_link_traffic(2);
    wait_idle();
    check_credit_registers("reload after the reserved state");

    // Active, LinkError, Reset, Active mid-flit; then Reset and Disabled
    case_name("DR-07 (state mid flit)");
    for (int s = 0; s < 9; s++) begin
      add_link_traffic(12);
      cycles(tlps.range(60, 160));
      link_leaving = 1;
      cycles(4);
      if (s < 3)
        wait_for(UNTIL_MID_FLIT, 0, 2000, "no mid-flit point found");
      else
        cycles(tlps.range(0, 7));
      link_state = (s % 3 == 0) ? STATE_LINKERROR : (s % 3 == 1) ? STATE_RESET : STATE_DISABLED;
      cycles(12);
      if (s % 3 == 0) begin
        link_state = STATE_RESET;
        cycles(12);
      end
      link_up();
      wait_idle();
    end

    // long units read while FDI takes one beat in every 5 to 10 cycles: the output path fills, the reads of a
    // unit stop and start again on every beat taken, and every TLP must still leave whole, which the model
    // checks DW by DW
    for (int n = 5; n <= 10; n++) begin
      case_name($sformatf("read room with fdi_pl_trdy high one cycle in %0d", n));
      trdy_period = n;
      trdy_low = n - 1;
      for (int i = 0; i < 4; i++)
        void'(send(tlps.request(8'h60, 0, 128, 16'h0100)));
      void'(send(tlps.completion(0, 0, 4096 - 1, 'h45, 16'h0200, 16'h0100, 'hD0 + n)));
      wait_idle(8000);
    end
    trdy_period = 0;
    trdy_low = 0;

    // flushes while FDI takes one beat in four, so that grants wait in the read engine, at each offset
    case_name("flushes with grants waiting");
    trdy_period = 4;
    trdy_low = 3;
    for (int s = 0; s < 8; s++) begin
      add_link_traffic(6);
      cycles(100 + 7 * s);
      link_leaving = 1;
      cycles(4);
      link_state = (s % 2 != 0) ? STATE_RESET : STATE_LINKERROR;
      cycles(12);
      link_up();
    end
    trdy_period = 0;
    trdy_low = 0;
    wait_idle();
    if (drop_events < 17)
      fail("link drops not seen");
    model.final_check();
    expect_register(REG_DROP_COUNT, 32'(model.dropped_count), "DROP_COUNT after the drops");
    if (model.dropped_count == 0)
      fail("no TLP dropped by the state changes mid flit");
    axi_read(REG_ERROR, value);
    if (!value[4])
      fail("ERROR flit_dropped not set after a drop");
    axi_write(REG_ERROR, 32'h10);
    axi_read(REG_ERROR, value);
    if (value[4])
      fail("ERROR flit_dropped not cleared by a write of one");
    axi_write(REG_DROP_COUNT, 32'h0000_0100);
    expect_register(REG_DROP_COUNT, 32'h0, "DROP_COUNT cleared by a write");
    model.dropped_count = 0;

    // Retrain mid-flit without the stall acknowledge: a flush and a link loss, so the link-error hold
    // starts, returns are ignored, and a way back through Retrain neither reloads nor sends
    case_name("DR-28 (active to retrain without stall acknowledge)");
    hold_credit(0, CRD_PH, 1);
    add_link_traffic(12);
    cycles(120);
    link_leaving = 1;
    cycles(4);
    wait_for(UNTIL_MID_FLIT, 0, 2000, "no mid-flit point found");
    link_state = STATE_RETRAIN;
    cycles(12);
    if (!fdi_lp_linkerror)
      fail("DR-28: fdi_lp_linkerror low after leaving Active without the stall acknowledge");
    link_leaving = 0;
    axi_read(REG_CRD_AVAIL_HDR0, counters_header);
    axi_read(REG_CRD_AVAIL_HDR0 + 12'h4, counters_data);
    if (counters_header[7:0] == 8'd16)
      fail("DR-28: PH credits at their limit although their returns are held");
    send_manual_credit(0, 3, 1, 3, 20);
    cycles(4);
    expect_register(REG_CRD_AVAIL_HDR0, counters_header, "DR-28 return ignored after the flush");
    expect_register(REG_CRD_AVAIL_HDR0 + 12'h4, counters_data, "DR-28 return ignored after the flush");
    link_state = STATE_ACTIVE;
    cycles(60);
    expect_register(REG_CRD_AVAIL_HDR0, counters_header, "DR-28 entry from Retrain during the hold reloads");
    if (!fdi_lp_linkerror)
      fail("DR-28: fdi_lp_linkerror fell on an entry into Active from Retrain");
    hold_credit(0, CRD_PH, 0);
    link_leaving = 1;
    cycles(2);
    link_state = STATE_LINKERROR;
    cycles(10);
    link_state = STATE_RESET;
    cycles(6);
    link_up();
    wait_idle();
    check_credit_registers("DR-28 reload from Reset after the hold");
    model.final_check();
    expect_register(REG_DROP_COUNT, 32'(model.dropped_count), "DROP_COUNT after the flush into Retrain");

    // fdi_lp_linkerror after a core reset, and no sending before a new entry into Active
    case_name("DR-07 (core reset in active)");
    cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_for(UNTIL_CORE_RESET, 8, 20, "core reset");
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_for(UNTIL_CORE_RUN, 6, 20, "core reset release");
    id = send(tlps.request(8'h40, 0, 8, 16'h0100));
    cycles(60);
    if (!fdi_lp_linkerror)
      fail("fdi_lp_linkerror low after a core reset in Active");
    expect_not_sent(id, "TLP sent before a new entry into Active");
    link_state = STATE_LINKERROR;
    cycles(10);
    link_state = STATE_RESET;
    cycles(10);
    link_up();
    wait_job(id, 300, "TLP after the link came back");
    path_fill_cases();
    for (int held = 1; held <= 10; held++)
      flush_with_path_held(held);
    for (int i = 0; i < 6; i++)
      stall_then_loss((i % 3 == 0) ? STATE_RESET : (i % 3 == 1) ? STATE_LINKERROR : STATE_DISABLED, i < 3);
    long_completion_cases("stall requests during long completions", 24, 1);
    finish_run();
  endtask

  // register file
  task automatic test_registers();
    logic [31:0] value;
    int id;
    int ticket_write;
    int ticket_read;
    logic [11:0] unmapped[6];
    logic [31:0] weights[3];
    logic [11:0] writable[8];
    logic [31:0] writable_bits[8];
    int weight0;
    int weight1;
    string run_error;
    int outcomes_seen[4];

    case_name("reset values");
    expect_register(REG_CTRL, 32'h0, "reset value");
    expect_register(REG_TC_VC_MAP, 32'h0, "reset value");
    expect_register(REG_VC_WEIGHT, 32'h0101, "reset value");
    expect_register(REG_LOSS_LIMIT, 32'h4, "reset value");
    expect_register(REG_STATUS, 32'h2, "reset value");
    expect_register(REG_ERROR, 32'h0, "reset value");
    for (logic [11:0] a = REG_CRD_LIMIT_HDR0; a <= REG_DROP_COUNT; a += 4)
      expect_register(a, 32'h0, "reset value");

    case_name("read and write with masks");
    axi_write(REG_VC_WEIGHT, 32'hFFFF_FFFF);
    expect_register(REG_VC_WEIGHT, 32'h0000_FFFF, "write mask");
    axi_write(REG_LOSS_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_LOSS_LIMIT, 32'h0000_000F, "write mask");
    axi_write(REG_CRD_LIMIT_HDR0, 32'hFFFF_FFFF);
    expect_register(REG_CRD_LIMIT_HDR0, 32'h00FF_FFFF, "write mask");
    axi_write(REG_CRD_LIMIT_DATA1, 32'hFFFF_FFFF);
    expect_register(REG_CRD_LIMIT_DATA1, 32'h0000_0FFF, "write mask");
    axi_write(REG_CRD_LIMIT_HDR1, 32'h5A5A_5A5A);
    expect_register(REG_CRD_LIMIT_HDR1, 32'h005A_5A5A, "write pattern");
    axi_write(REG_CRD_LIMIT_DATA0, 32'hA5A5_A5A5);
    expect_register(REG_CRD_LIMIT_DATA0, 32'h0000_05A5, "write pattern");
    wait_for(UNTIL_AXI, axi.write(REG_LOSS_LIMIT, 32'h0000_0003, 4'h0), AXI_WAIT, "write with no strobe");
    expect_register(REG_LOSS_LIMIT, 32'h0000_000F, "write with no strobe");
    wait_for(UNTIL_AXI, axi.write(REG_CRD_LIMIT_HDR1, 32'h0011_2233, 4'h5), AXI_WAIT, "write with strobes");
    expect_register(REG_CRD_LIMIT_HDR1, 32'h0011_5A33, "byte strobes");
    axi_write(REG_CTRL, 32'hFFFF_FFFF);
    wait_config_applied();
    expect_register(REG_CTRL, 32'h0000_0113, "write mask");
    axi_write(REG_TC_VC_MAP, 32'hFFFF_FFFF);
    wait_config_applied();
    expect_register(REG_TC_VC_MAP, 32'h0000_00FF, "write mask");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_CRD_AVAIL_HDR0, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h2, "read-only");
    expect_register(REG_CRD_AVAIL_HDR0, 32'h0, "read-only");

    case_name("unmapped addresses");
    unmapped = '{12'h018, 12'h01C, 12'h054, 12'h080, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped");
    end
    expect_register(REG_VC_WEIGHT, 32'h0000_FFFF, "after unmapped writes");
    expect_register(REG_CRD_LIMIT_HDR1, 32'h0011_5A33, "after unmapped writes");

    // a write and a read of one register on one aclk edge: the read returns the old value
    case_name("read beside a write");
    ticket_write = axi.write(REG_VC_WEIGHT, 32'h0000_0203);
    ticket_read = axi.read(REG_VC_WEIGHT);
    wait_for(UNTIL_AXI, ticket_write, AXI_WAIT, "write beside a read");
    wait_for(UNTIL_AXI, ticket_read, AXI_WAIT, "read beside a write");
    if (axi.record[ticket_read].address_edge != axi.record[ticket_write].address_edge)
      fail("the read and the write were not taken on one edge");
    if (axi.result(ticket_read) != 32'h0000_FFFF)
      fail($sformatf("read beside a write returns %08h, expected the old value", axi.result(ticket_read)));
    expect_register(REG_VC_WEIGHT, 32'h0000_0203, "after a write beside a read");

    // each byte lane of every writable register, cleared and set through its strobe alone
    case_name("byte strobes on every writable register");
    writable = '{REG_CTRL, REG_TC_VC_MAP, REG_VC_WEIGHT, REG_LOSS_LIMIT, REG_CRD_LIMIT_HDR0, REG_CRD_LIMIT_DATA0,
                 REG_CRD_LIMIT_HDR1, REG_CRD_LIMIT_DATA1};
    writable_bits = '{32'h0000_0113, 32'h0000_00FF, 32'h0000_FFFF, 32'h0000_000F, 32'h00FF_FFFF, 32'h0000_0FFF,
                      32'h00FF_FFFF, 32'h0000_0FFF};
    foreach (writable[i]) begin
      axi_write(writable[i], 32'hFFFF_FFFF);
      for (int lane = 0; lane < 4; lane++) begin
        wait_for(UNTIL_AXI, axi.write(writable[i], 32'h0, 4'(1 << lane)), AXI_WAIT, "write of one byte lane");
        expect_register(writable[i], writable_bits[i] & ~(32'hFF << (8 * lane)), "one byte lane cleared");
        wait_for(UNTIL_AXI, axi.write(writable[i], 32'hFFFF_FFFF, 4'(1 << lane)), AXI_WAIT, "write of one byte lane");
        expect_register(writable[i], writable_bits[i], "one byte lane set");
      end
    end
    wait_config_applied();

    set_limits(0, 8, 8, 8, 256);
    set_limits(1, 8, 8, 8, 256);
    axi_write(REG_VC_WEIGHT, 32'h0000_0101);
    axi_write(REG_LOSS_LIMIT, 32'h4);
    start_link(256, 64, 0, 8'hF0);
    expect_register(REG_STATUS, 32'h6, "link sending");

    case_name("counters and their clear on write");
    for (int i = 0; i < 6; i++)
      void'(send(tlps.request(8'h40, i, 4 + i, 16'h0100)));
    void'(send(tlps.completion(0, 200, 800, 0, 16'h0200, 16'h0100, 1)));
    void'(send(tlps.request(8'h03, 4, 1, 16'h0300)));
    wait_idle();
    expect_register(REG_TLP_IN_COUNT, 32'(model.admitted_count), "TLP_IN_COUNT");
    expect_register(REG_TLP_OUT_COUNT, 32'(model.out_count), "TLP_OUT_COUNT");
    expect_register(REG_FLIT_COUNT, 32'(model.flit_count), "FLIT_COUNT");
    check_credit_registers("after traffic");
    axi_write(REG_TLP_IN_COUNT, 32'h1234);
    axi_write(REG_TLP_OUT_COUNT, 32'h1234);
    axi_write(REG_FLIT_COUNT, 32'h1234);
    expect_register(REG_TLP_IN_COUNT, 32'h0, "counter cleared by a write");
    expect_register(REG_TLP_OUT_COUNT, 32'h0, "counter cleared by a write");
    expect_register(REG_FLIT_COUNT, 32'h0, "counter cleared by a write");
    model.admitted_count = 0;
    model.out_count = 0;
    model.flit_count = 0;

    case_name("W1C error bits and the error counter");
    void'(send(tlps.cut_short(tlps.request(8'h60, 0, 32, 16'h0100), 1)));
    begin
      tlp_job bad;
      bad = tlps.request(8'h40, 0, 4, 16'h0100);
      bad.beats[0].data[31:24] = 8'h00;
      bad.ignore_room = 1;
      void'(send(bad));
    end
    wait_idle();
    expect_register(REG_ERROR, 32'h9, "early end and bad header");
    expect_register(REG_ERROR_COUNT, 32'h2, "ERROR_COUNT");
    axi_write(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'h8, "W1C of early_end");
    axi_write(REG_ERROR, 32'h8);
    expect_register(REG_ERROR, 32'h0, "W1C of bad_header");
    axi_write(REG_ERROR_COUNT, 32'h0);
    expect_register(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT cleared");
    model.error_bits = '0;
    model.error_events = 0;

    // MPS written while a 4 KB completion is queued at MPS 512
    case_name("DR-09 (config mid traffic)");
    set_limits(0, 8, 8, 2, 256);
    link_reload();
    write_config(512, 64, 0, 8'hF0);
    block_class(0, KIND_CPL);
    void'(send(tlps.completion(0, 0, 4096, 0, 16'h0200, 16'h0100, 'h70)));
    for (int i = 0; i < 6; i++)
      void'(send(tlps.request(8'h40, (i % 2 != 0) ? 4 : 0, 16, 16'h0100)));
    cycles(40);
    write_config(128, 64, 0, 8'hF0, 0);
    expect_register(REG_STATUS, 32'h0000_0405, "configuration pending behind a queued completion");
    for (int i = 0; i < 3; i++) begin
      void'(send(tlps.completion(0, 512, 2048, 0, 16'h0200, 16'h0100, 'h71 + i)));
      void'(send(tlps.request(8'h40, 4, 16, 16'h0100)));
    end
    cycles(100);
    expect_register(REG_STATUS, 32'h0000_0405, "configuration still pending");
    release_class(0, KIND_CPL);
    wait_idle();
    expect_register(REG_STATUS, 32'h6, "configuration applied");
    expect_register(REG_CTRL, ctrl_value(128, 64, 0), "CTRL after the drain");

    // TC-to-VC map written while a posted write of TC1 is queued in VC0
    block_class(0, KIND_P);
    void'(send(tlps.request(8'h40, 1, 4, 16'h0100)));
    cycles(20);
    write_config(128, 64, 0, 8'hF2, 0);
    id = send(tlps.request(8'h03, 1, 1, 16'h0100));
    cycles(100);
    expect_not_sent(id, "read admitted under a pending TC-to-VC map");
    release_class(0, KIND_P);
    wait_idle();
    expect_register(REG_TC_VC_MAP, 32'hF2, "TC_VC_MAP after the drain");
    write_config(128, 64, 0, 8'hF0);

    // with infinite credits and one-beat posted writes queued in both VCs, a pick is made every cycle
    // and both VCs always have an eligible head, so each VC takes exactly its weight in picks in a row
    case_name("VC_WEIGHT picks in a row");
    set_limits(0, 0, 0, 0, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
    weights = '{32'h0000_0104, 32'h0000_0000, 32'h0000_0302};
    foreach (weights[w]) begin
      axi_write(REG_VC_WEIGHT, weights[w]);
      weight0 = (weights[w][7:0] == 0) ? 1 : int'(weights[w][7:0]);
      weight1 = (weights[w][15:8] == 0) ? 1 : int'(weights[w][15:8]);
      stall_on();
      for (int i = 0; i < 120; i++) begin
        void'(send(tlps.request(8'h40, 0, 1, 16'h0100)));
        void'(send(tlps.request(8'h40, 4, 1, 16'h0300)));
      end
      cycles(40);
      model.vc_sequence.delete();
      model.record_vcs = 1;
      stall_off();
      wait_for(UNTIL_P_OUT, model.out_count_queue[0] + model.out_count_queue[3] + 100, 2000, "VC_WEIGHT picks");
      model.record_vcs = 0;
      run_error = model.vc_run_error(weight0, weight1, 20);
      if (run_error != "")
        fail($sformatf("VC_WEIGHT %0d:%0d: %s", weight0, weight1, run_error));
      $display("VC_WEIGHT %0d:%0d: %0d TLPs in runs as weighted", weight0, weight1, model.vc_sequence.size());
      view.jobs.delete();
      wait_idle();
    end

    for (int map_change = 0; map_change < 2; map_change++) begin
      drain_case(map_change, 6, DRAIN_WRITE);
      drain_case(map_change, 9, DRAIN_WRITE);
      drain_case(map_change, 6, DRAIN_CPL);
      drain_case(map_change, 6, DRAIN_SECOND_P);
    end

    outcomes_seen = '{0, 0, 0, 0};
    for (int late = 0; late < 2; late++)
      for (int delay = 8; delay <= 14; delay++)
        stale_case(delay, late, outcomes_seen);
    if (outcomes_seen[WRITE_REPLACED] == 0 || outcomes_seen[WRITE_AT_APPLY] == 0 || outcomes_seen[WRITE_NEW_DRAIN] == 0)
      fail($sformatf("stale_pending: second writes replaced %0d, met the apply %0d, started a drain %0d, so the sweep misses part of the window around the apply",
                     outcomes_seen[WRITE_REPLACED], outcomes_seen[WRITE_AT_APPLY], outcomes_seen[WRITE_NEW_DRAIN]));
    finish_run();
  endtask

  // A first TC_VC_MAP write (TC1 to VC1) waits behind a completion whose header credits are held, and two
  // CAS and an MWr of TC1 wait for it in the ingress. A second write (TC1 back to VC0) follows the credit
  // release by `delay` cycles, so it takes effect before, at or after the edge at which the first drain's
  // values apply. Before, it replaces the pending value and the three take VC0. At or after, they take VC1
  // and are early starts of a second drain. VC1 header returns are held, so CRD_AVAIL_HDR1 shows the VC of
  // each TLP. A start beat that kept its drain mark into the second drain stalled the ingress for good.
  localparam int STALE_BOUND = 600;

  task automatic stale_case(int delay, bit late, ref int outcomes_seen[4]);
    string name;
    int cpl_id;
    int x_id;
    int y_id;
    int z_id;
    int w_id;
    int ids[4];
    int ticket;
    int outcome;
    int vc1_p;
    int vc1_np;
    longint release_cycle;
    logic [31:0] avail;
    name = $sformatf("stale_pending (second write %0d cycles after the release)", delay);
    if (late)
      name = $sformatf("stale_pending (second write %0d cycles after a release one cycle later)", delay);
    case_name(name);
    wait_idle();
    write_config(128, 64, 0, 8'hF0);
    set_limits(0, 0, 0, 2, 0);
    set_limits(1, 8, 8, 8, 0);
    link_reload();
    block_class(0, KIND_CPL);
    hold_credit(1, CRD_PH, 1);
    hold_credit(1, CRD_NPH, 1);
    hold_credit(1, CRD_CPLH, 1);
    cpl_id = send(tlps.completion(1, 4, 16, 0, 16'h0200, 16'h0100, 'h33));
    cycles(30);
    wait_for(UNTIL_AXI, axi.write(REG_TC_VC_MAP, 32'hF2), AXI_WAIT, {name, ": first write"});
    cycles(4);
    z_id = send(tlps.request(8'h40, 1, 8, 16'h0100));
    x_id = send(tlps.request(8'h4E, 1, 8, 16'h0100));
    y_id = send(tlps.request(8'h4E, 1, 8, 16'h0100));
    cycles(40);
    expect_not_sent(cpl_id, {name, ": completion sent while its header credits are held"});
    expect_not_sent(z_id, {name, ": MWr sent before the first drain ended"});
    if (!model.cfg_pending || model.held.size() == 0 || model.held[0].job != z_id)
      fail($sformatf("%s: the model does not hold the MWr for the first drain", name));
    if (late)
      cycles(1);
    release_class(0, KIND_CPL);
    release_cycle = cycle;
    model.write_outcome = WRITE_NONE;
    cycles(delay);
    ticket = axi.write(REG_TC_VC_MAP, 32'hF0);
    wait_for(UNTIL_AXI, ticket, AXI_WAIT, {name, ": second write"});
    cycles(2);
    outcome = model.write_outcome;
    if (outcome == WRITE_NONE)
      fail($sformatf("%s: the second write has not taken effect in the model", name));
    outcomes_seen[outcome]++;
    if (outcome == WRITE_REPLACED)
      $display("%s: second write replaced the pending value", name);
    if (outcome == WRITE_AT_APPLY)
      $display("%s: second write took effect at the apply", name);
    if (outcome == WRITE_NEW_DRAIN)
      $display("%s: second write started a drain after the apply", name);

    ids = '{cpl_id, x_id, y_id, z_id};
    foreach (ids[i]) begin
      int id;
      id = ids[i];
      while (!model.job_done.exists(id) && cycle - release_cycle < STALE_BOUND)
        cycles(1);
      if (!model.job_done.exists(id))
        fail($sformatf("%s: job %0d (%s) not sent within %0d cycles of the credit release, STATUS[0] %0d in the model",
                       name, id, (i == 0) ? "completion" : (i == 3) ? "MWr" : "CAS", STALE_BOUND, model.cfg_pending));
    end
    if (model.job_out_seq[y_id] < model.job_out_seq[x_id])
      fail($sformatf("%s: the second CAS left before the first", name));
    wait_config_applied();

    // the TLPs held for the first drain, by the VC their header credits were taken from
    ticket = axi.read(REG_CRD_AVAIL_HDR1);
    wait_for(UNTIL_AXI, ticket, AXI_WAIT, name);
    avail = axi.result(ticket);
    if (model.job_vc[z_id] != ((outcome == WRITE_REPLACED) ? 0 : 1) || model.job_vc[x_id] != model.job_vc[z_id])
      fail($sformatf("bench error: %s: the model put the TLPs held for the first drain in VC%0d and VC%0d", name,
                     model.job_vc[z_id], model.job_vc[x_id]));
    vc1_p = model.job_vc[z_id];
    vc1_np = model.job_vc[x_id] + model.job_vc[y_id];
    if (avail[7:0] != 8'(8 - vc1_p) || avail[15:8] != 8'(8 - vc1_np) || avail[23:16] != 8'd8)
      fail($sformatf("%s: CRD_AVAIL_HDR1 reads %06h, expected %0d P, %0d NP and no completion taken in VC1", name,
                     avail[23:0], vc1_p, vc1_np));

    // both writes have applied, so TC1 is in VC0 again
    w_id = send(tlps.request(8'h40, 1, 8, 16'h0100));
    wait_job(w_id, 300, {name, ": MWr after both writes"});
    expect_register(REG_CRD_AVAIL_HDR1, {8'h00, 8'd8, 8'(8 - vc1_np), 8'(8 - vc1_p)}, {name, ": MWr after both writes"});
    expect_register(REG_TC_VC_MAP, 32'hF0, name);
    check_credit_registers(name);

    hold_credit(1, CRD_PH, 0);
    hold_credit(1, CRD_NPH, 0);
    hold_credit(1, CRD_CPLH, 0);
    wait_idle();
    set_limits(0, 0, 0, 0, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
  endtask

  // The receive block returns header credits at once and the data credits of an NP only behind a later P
  // of its VC. CAS requests fill the 24-credit pool, then a pending-field write and an MWr follow: the MWr
  // must pass the waiting CAS during the drain, with the values in force before the write, and the change
  // applies after the last CAS. VC1 header returns are held, so the counters show the VC each TLP took.
  // DRAIN_CPL first sends completions that pass the queued CAS with the old values (two that the new CTRL
  // would merge, or two of TC1 that the new map puts in VC1). DRAIN_SECOND_P holds the posted header
  // credits of VC0, so the MWr stays queued and a second MWr waits in the ingress until the first is picked.
  localparam int DRAIN_BOUND = 600;
  localparam int DRAIN_WRITE = 0;
  localparam int DRAIN_CPL = 1;
  localparam int DRAIN_SECOND_P = 2;

  task automatic drain_case(bit map_change, int count, int mode);
    string name;
    string field;
    int cas[$];
    int waiting[$];
    int passing[$];
    int write_id;
    int read_id;
    int ticket;
    int unsent;
    int tc;
    int merges_before;
    longint write_cycle;
    field = "CTRL";
    if (map_change)
      field = "TC_VC_MAP";
    name = $sformatf("drain_deadlock (%s, %0d CAS)", field, count);
    if (mode == DRAIN_CPL)
      name = $sformatf("drain_deadlock (%s, %0d CAS, completions pass)", field, count);
    if (mode == DRAIN_SECOND_P)
      name = $sformatf("drain_deadlock (%s, %0d CAS, second MWr waits)", field, count);
    case_name(name);
    tc = map_change ? 1 : 0;
    wait_idle();
    write_config(128, 64, 0, 8'hF0);
    set_limits(0, (mode == DRAIN_SECOND_P) ? 2 : 0, 0, 0, 24);
    set_limits(1, 8, 8, 8, 0);
    link_reload();
    hold_credit(1, CRD_PH, 1);
    hold_credit(1, CRD_NPH, 1);
    if (mode == DRAIN_CPL && map_change)
      hold_credit(1, CRD_CPLH, 1);
    if (mode == DRAIN_CPL && !map_change)
      block_class(1, KIND_CPL);
    if (mode == DRAIN_SECOND_P)
      block_class(0, KIND_P);
    model.np_data_after_p = 1;
    for (int i = 0; i < count; i++)
      cas.push_back(send(tlps.request(8'h4E, 0, 8, 16'h0100)));
    wait_sent(300);
    cycles(100);
    foreach (cas[i])
      if (!model.job_done.exists(cas[i]))
        waiting.push_back(cas[i]);
    $display("%s: %0d of %0d CAS sent before the write", name, count - waiting.size(), count);

    wait_for(UNTIL_AXI, axi.write(map_change ? REG_TC_VC_MAP : REG_CTRL, map_change ? 32'hF2 : 32'h100), AXI_WAIT,
             name);
    write_cycle = cycle;

    if (mode == DRAIN_CPL) begin
      merges_before = model.merged_count;
      if (map_change) begin
        passing.push_back(send(tlps.completion(1, 1, 4, 0, 16'h0200, 16'h0100, 'h40, 0)));
        passing.push_back(send(tlps.completion(1, 1, 4, 0, 16'h0200, 16'h0100, 'h41, 0)));
      end else begin
        passing.push_back(send(tlps.completion(4, 4, 32, 0, 16'h0200, 16'h0100, 'h40)));
        passing.push_back(send(tlps.completion(4, 4, 16, 16, 16'h0200, 16'h0100, 'h40)));
        wait_sent(100);
        cycles(20);
        if (model.pending_in(5) != 2)
          fail($sformatf("%s: %0d completions admitted past the queued CAS, expected 2", name, model.pending_in(5)));
        release_class(1, KIND_CPL);
      end
      foreach (passing[i]) begin
        while (!model.job_done.exists(passing[i]) && cycle - write_cycle < DRAIN_BOUND)
          cycles(1);
        if (!model.job_done.exists(passing[i]))
          fail($sformatf("%s: completion job %0d not sent within %0d cycles of the write", name, passing[i],
                         DRAIN_BOUND));
      end
      if (model.merged_count != merges_before)
        fail($sformatf("%s: completions admitted before the change applied were merged", name));
      foreach (waiting[i])
        if (model.job_done.exists(waiting[i]))
          fail($sformatf("%s: CAS job %0d sent before the MWr that frees its data credits", name, waiting[i]));
    end

    if (mode == DRAIN_SECOND_P) begin
      passing.push_back(send(tlps.request(8'h40, tc, 8, 16'h0100)));
      write_id = send(tlps.request(8'h40, tc, 8, 16'h0100));
      passing.push_back(send(tlps.completion(4, 4, 16, 0, 16'h0200, 16'h0100, 'h42)));
      cycles(60);
      foreach (passing[i])
        expect_not_sent(passing[i], {name, ": sent while the posted header credits are held"});
      expect_not_sent(write_id, {name, ": sent while the posted header credits are held"});
      if (model.held.size() == 0 || model.held[0].job != write_id)
        fail($sformatf("%s: the model does not hold the second MWr", name));
      if (tlp_ready)
        fail($sformatf("%s: tlp_ready high while the second MWr waits behind the queued one", name));
      release_class(0, KIND_P);
    end else begin
      write_id = send(tlps.request(8'h40, tc, 8, 16'h0100));
    end
    while (!model.job_done.exists(write_id) && cycle - write_cycle < DRAIN_BOUND)
      cycles(1);
    if (!model.job_done.exists(write_id))
      fail($sformatf("%s: MWr not sent within %0d cycles of the write, %0d CAS waiting", name, DRAIN_BOUND,
                     waiting.size()));

    // no CAS can leave before the returns that the MWr brings, so the change is still pending
    ticket = axi.read(REG_STATUS);
    wait_for(UNTIL_AXI, ticket, AXI_WAIT, name);
    unsent = 0;
    foreach (waiting[i])
      if (!model.job_done.exists(waiting[i]))
        unsent++;
    if (unsent > 0 && !axi.result(ticket)[0])
      fail($sformatf("%s: STATUS reads %08h with %0d CAS still queued", name, axi.result(ticket), unsent));

    // a read offered during the drain is held and takes the new values
    read_id = send(tlps.request(8'h20, 1, 1, 16'h0300));

    // one MWr frees the credits of the CAS sent before it, and four CAS at most then fit the pool, so
    // a further MWr follows for the rest
    forever begin
      cycles(60);
      unsent = 0;
      foreach (waiting[i])
        if (!model.job_done.exists(waiting[i]))
          unsent++;
      if (unsent == 0 || cycle - write_cycle >= DRAIN_BOUND)
        break;
      wait_job(send(tlps.request(8'h40, tc, 8, 16'h0100)), 100, {name, ": further MWr"});
    end
    foreach (waiting[i]) begin
      while (!model.job_done.exists(waiting[i]) && cycle - write_cycle < DRAIN_BOUND)
        cycles(1);
      if (!model.job_done.exists(waiting[i]))
        fail($sformatf("%s: CAS job %0d not sent within %0d cycles of the write", name, waiting[i], DRAIN_BOUND));
      if (model.job_out_seq[waiting[i]] < model.job_out_seq[write_id])
        fail($sformatf("%s: CAS job %0d sent before the MWr that frees its data credits", name, waiting[i]));
      foreach (passing[k])
        if (model.job_out_seq[waiting[i]] < model.job_out_seq[passing[k]])
          fail($sformatf("%s: CAS job %0d sent before job %0d that passed it", name, waiting[i], passing[k]));
    end
    wait_config_applied();
    wait_job(read_id, 300, {name, ": read held for the drain"});
    wait_idle();
    check_credit_registers(name);

    hold_credit(1, CRD_PH, 0);
    hold_credit(1, CRD_NPH, 0);
    hold_credit(1, CRD_CPLH, 0);
    model.np_data_after_p = 0;
    wait_idle();
    write_config(128, 64, 0, 8'hF0);
    set_limits(0, 0, 0, 0, 0);
    set_limits(1, 0, 0, 0, 0);
    link_reload();
  endtask

  // core reset alone in mid-traffic, then a TLP and AXI accesses in the first cycle after it
  task automatic test_reset_core();
    int id;
    int ticket_write;
    int ticket_read;
    longint first_edge;
    longint aclk_parity_edge;
    set_limits(0, 16, 8, 16, 512);
    axi_write(REG_VC_WEIGHT, 32'h0000_0302);
    start_link(256, 64, 0, 8'hF0);

    // an idle bridge: tlp_room and tlp_ready stay up to E4 and fall after it
    case_name("DR-27 (core reset port timing)");
    wait_idle();
    cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_for(UNTIL_CORE_RESET, 8, 20, "core reset");
    for (int e = 1; e <= 4; e++)
      if (reset_room[e] != 6'h3F || !reset_ready[e] || reset_linkerror[e])
        fail($sformatf("DR-27: at E%0d tlp_room %b tlp_ready %b fdi_lp_linkerror %b, the ports must stay open to E4",
                       e, reset_room[e], reset_ready[e], reset_linkerror[e]));
    for (int e = 1; e <= 4; e++)
      if (reset_aclk_edge[e] && reset_axi_ready[e] != 3'b111)
        fail($sformatf("DR-27: AXI readies %b at the aclk edge E%0d of an idle slave, the port must stay open to E4",
                       reset_axi_ready[e], e));
    if (reset_room[5] != 6'h00 || reset_ready[5] || !reset_linkerror[5])
      fail($sformatf("DR-27: at E5 tlp_room %b tlp_ready %b fdi_lp_linkerror %b", reset_room[5], reset_ready[5],
                     reset_linkerror[5]));
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_for(UNTIL_CORE_RUN, 8, 20, "core reset release");
    link_state = STATE_LINKERROR;
    cycles(8);
    link_state = STATE_RESET;
    set_limits(0, 16, 8, 16, 512);
    axi_write(REG_VC_WEIGHT, 32'h0000_0302);
    write_config(256, 64, 0, 8'hF0);
    link_up();

    // assert between edges while tlp_valid and fdi_lp_valid are high
    case_name("DR-06 (handshake at reset)");
    add_link_traffic(20);
    cycles(150);
    wait_for(UNTIL_BOTH_VALID, 0, 500, "no cycle with both tlp_valid and fdi_lp_valid");
    beats_before_reset = 0;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_for(UNTIL_CORE_RESET, 6, 20, "core reset");
    $display("DR-06: %0d beats taken at E1 to E4 and lost in the reset", beats_before_reset);

    // accesses offered while the logic is in reset stay offered, as from a master that does not see rst_n
    case_name("DR-07 (reset mid flit)");
    view.jobs.delete();
    ticket_write = axi.write(REG_LOSS_LIMIT, 32'h9);
    ticket_read = axi.read(REG_VC_WEIGHT);
    id = send(tlps.request(8'h40, 0, 20, 16'h0100));
    view.jobs[0].ignore_room = 1;
    accept_edge = 0;
    accept_watch = 1;
    cycles(12);
    if (!fdi_lp_linkerror)
      fail("fdi_lp_linkerror low during a core reset in Active");
    if (axi.record[ticket_write].address_done || axi.record[ticket_read].address_done)
      fail("AXI access taken while the logic is in reset");
    case_name("first cycle after the core reset");
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_for(UNTIL_AXI, ticket_write, AXI_WAIT, "write held through the core reset");
    wait_for(UNTIL_AXI, ticket_read, AXI_WAIT, "read held through the core reset");
    aclk_parity_edge = axi.record[ticket_read].address_edge;
    first_edge = core_release_edge + 4;
    if ((first_edge % 2) != (aclk_parity_edge % 2))
      first_edge++;
    if (axi.record[ticket_write].address_edge != first_edge || axi.record[ticket_write].data_edge != first_edge ||
        axi.record[ticket_read].address_edge != first_edge)
      fail($sformatf("AXI accesses held through the core reset taken at edges R1+%0d, R1+%0d and R1+%0d, expected R1+%0d",
                     axi.record[ticket_write].address_edge - core_release_edge,
                     axi.record[ticket_write].data_edge - core_release_edge,
                     axi.record[ticket_read].address_edge - core_release_edge, first_edge - core_release_edge));
    if (accept_edge != core_release_edge + 4)
      fail($sformatf("start beat offered through the core reset taken at R1+%0d, expected R5",
                     accept_edge - core_release_edge));
    if (axi.result(ticket_read) != 32'h0101)
      fail($sformatf("VC_WEIGHT after a core reset reads %08h, expected the reset value", axi.result(ticket_read)));
    expect_register(REG_LOSS_LIMIT, 32'h9, "write held through the core reset");

    cycles(40);
    expect_not_sent(id, "TLP sent before the link came back");
    if (!fdi_lp_linkerror)
      fail("fdi_lp_linkerror low while the link stays in Active after a core reset");
    link_state = STATE_LINKERROR;
    cycles(8);
    link_state = STATE_RESET;
    cycles(8);
    link_up();
    wait_job(id, 300, "TLP accepted in the first cycle after the core reset");

    // the stall handshake, Retrain, then a core reset: the link-error hold lasts until LinkError, and a way
    // back to Active through Retrain neither sends nor reloads
    case_name("DR-28 (reset during retrain)");
    set_limits(0, 12, 6, 12, 400);
    link_reload();
    add_link_traffic(6);
    cycles(100);
    retrain_enter();
    cycles(10);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_for(UNTIL_CORE_RESET, 8, 20, "core reset");
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_for(UNTIL_CORE_RUN, 8, 20, "core reset release");
    view.jobs.delete();
    cycles(20);
    if (!fdi_lp_linkerror)
      fail("DR-28: fdi_lp_linkerror low after a core reset during Retrain");
    set_limits(0, 10, 5, 10, 300);
    id = send(tlps.request(8'h40, 0, 8, 16'h0100));
    retrain_exit();
    cycles(40);
    expect_not_sent(id, "DR-28: TLP sent after an entry into Active from Retrain during the hold");
    expect_register(REG_CRD_AVAIL_HDR0, 32'h0, "DR-28: credits reloaded on an entry into Active from Retrain");
    if (!fdi_lp_linkerror)
      fail("DR-28: fdi_lp_linkerror fell on an entry into Active from Retrain");
    link_leaving = 1;
    cycles(2);
    link_state = STATE_LINKERROR;
    cycles(10);
    link_state = STATE_RESET;
    cycles(6);
    link_up();
    wait_job(id, 300, "DR-28 TLP after the reloading entry");
    wait_idle();
    check_credit_registers("DR-28 reload after the hold");

    // a core reset mid flit, with the state taken to LinkError while the logic is in reset, so that no
    // flush follows the release: the next flit still starts at a flit boundary
    case_name("core reset mid flit, link down during the reset");
    for (int k = 0; k < 2; k++) begin
      add_link_traffic(8);
      cycles(80);
      wait_for(UNTIL_MID_FLIT, 0, 2000, "no mid-flit point found");
      cycles(k);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      wait_for(UNTIL_CORE_RESET, 6, 20, "core reset");
      view.jobs.delete();
      link_leaving = 1;
      link_state = STATE_LINKERROR;
      cycles(6);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      wait_for(UNTIL_CORE_RUN, 8, 20, "core reset release");
      link_state = STATE_RESET;
      cycles(8);
      set_limits(0, 16, 8, 16, 512);
      write_config(256, 64, 0, 8'hF0);
      link_up();
      add_link_traffic(4);
      wait_idle();
      check_credit_registers("after a core reset with the link down");
    end

    // a core reset while the state already is Disabled: the hold ends once the logic runs again
    case_name("core reset in Disabled");
    add_link_traffic(4);
    wait_idle();
    link_leave(STATE_DISABLED);
    cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_for(UNTIL_CORE_RESET, 8, 20, "core reset");
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_for(UNTIL_CORE_RUN, 8, 20, "core reset release");
    if (fdi_lp_linkerror)
      fail("fdi_lp_linkerror high after a core reset in Disabled once the logic runs");
    set_limits(0, 10, 5, 10, 300);
    id = send(tlps.request(8'h40, 0, 8, 16'h0100));
    link_up();
    wait_job(id, 300, "TLP after a core reset in Disabled");
    wait_idle();
    check_credit_registers("reload after a core reset in Disabled");

    // a B and an R response raised with bready and rready low stay, with their payloads, through a core reset
    // of 1 to 6 cycles; the monitor fails on either valid falling before its transfer
    link_leave(STATE_DISABLED);
    for (int width = 1; width <= 6; width++) begin
      logic [31:0] weight;
      logic [1:0] bresp_held;
      logic [1:0] rresp_held;
      logic [31:0] rdata_held;
      string what;
      what = $sformatf("AXI responses held through a %0d-cycle core reset", width);
      case_name(what);
      weight = 32'h0000_0300 + 32'(width);
      axi.hold_responses = 1;
      ticket_write = axi.write(REG_VC_WEIGHT, weight);
      for (int n = 0; !bvalid_before; n++) begin
        cycles(1);
        if (n > 20)
          fail($sformatf("%s: no B response with axi_bready low", what));
      end
      ticket_read = axi.read(REG_VC_WEIGHT);
      for (int n = 0; !rvalid_before; n++) begin
        cycles(1);
        if (n > 20)
          fail($sformatf("%s: no R response with axi_rready low", what));
      end
      bresp_held = bresp_before;
      rresp_held = rresp_before;
      rdata_held = rdata_before;
      if (rdata_held != weight)
        fail($sformatf("%s: VC_WEIGHT reads %08h before the reset, expected %08h", what, rdata_held, weight));
      cycles(width % 2);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      #(period_ns * width);
      rst_n = 1'b1;
      for (int n = 0; n < 16; n++) begin
        cycles(1);
        if (view.aclk_edge && (!bvalid_before || !rvalid_before || bresp_before != bresp_held ||
                               rresp_before != rresp_held || rdata_before != rdata_held))
          fail($sformatf("%s: axi_bvalid %b axi_rvalid %b axi_rdata %08h at clk edge %s, expected both high and %08h",
                         what, bvalid_before, rvalid_before, rdata_before, reset_position(), rdata_held));
      end
      axi.hold_responses = 0;
      wait_for(UNTIL_AXI, ticket_write, AXI_WAIT, $sformatf("%s: B transfer", what));
      wait_for(UNTIL_AXI, ticket_read, AXI_WAIT, $sformatf("%s: R transfer", what));
      if (axi.result(ticket_read) != weight)
        fail($sformatf("%s: the R transfer carries %08h, expected %08h", what, axi.result(ticket_read), weight));
      expect_register(REG_VC_WEIGHT, 32'h0000_0101, $sformatf("%s: VC_WEIGHT after the reset", what));
    end
    link_up();
    add_link_traffic(6);
    finish_run();
  endtask

  // aresetn low for one clk period around an aclk edge, so that this edge (A1) alone samples it low; returns
  // at A1 with aresetn high again
  task automatic one_edge_axi_reset(string what);
    int low_before;
    wait_for(UNTIL_ACLK_EDGE, 0, 4, "aclk edge");
    low_before = arst_low_samples;
    #(period_ns * 1.3);
    aresetn = 1'b0;
    wait_for(UNTIL_AXI_RESET, 1, 4, "AXI reset");
    #(period_ns * 0.3);
    aresetn = 1'b1;
    if (arst_low_samples != low_before + 1)
      fail($sformatf("%s: %0d aclk edges sampled aresetn low, expected one", what, arst_low_samples - low_before));
  endtask

  // AXI reset alone in mid-traffic, then an AXI access in the first aclk cycle after it
  task automatic test_reset_axi();
    longint beats_before;
    int ticket_address;
    int ticket_write;
    int ticket_read;
    longint expected_edge;
    longint transfer_edge;
    tlp_job job;
    logic [31:0] value;
    int writes;
    int reads;
    set_limits(0, 16, 8, 16, 512);
    set_limits(1, 12, 6, 10, 300);
    axi_write(REG_VC_WEIGHT, 32'h0000_0302);
    axi_write(REG_LOSS_LIMIT, 32'h6);
    start_link(256, 128, 0, 8'hF0);
    add_link_traffic(25);
    cycles(120);

    // a write left half done by the master: the address is taken, then the AXI reset abandons it
    case_name("DR-06 (axi handshake at reset)");
    ticket_address = axi.write_address(REG_LOSS_LIMIT);
    wait_for(UNTIL_AXI, ticket_address, AXI_WAIT, "write address");
    cycles(3);
    #(period_ns * 0.3);
    aresetn = 1'b0;
    beats_before = model.beats_moved;
    axi.abandon = 1;
    wait_for(UNTIL_AXI_RESET, 4, 20, "AXI reset");
    if (axi_reset_ready[1][1:0] != 2'b11 || axi_reset_ready[2][1:0] != 2'b11)
      fail($sformatf("DR-27: wready and arready at A1 %b and A2 %b, they must stay up to A2", axi_reset_ready[1][1:0],
                     axi_reset_ready[2][1:0]));

    // a write and a read offered during the reset wait for AR3
    case_name("DR-27 (axi reset port timing)");
    ticket_write = axi.write(REG_VC_WEIGHT, 32'h0000_0201);
    ticket_read = axi.read(REG_LOSS_LIMIT);
    cycles(24);
    if (model.beats_moved == beats_before)
      fail("core traffic stopped during the AXI reset");
    if (axi.record[ticket_write].address_done || axi.record[ticket_read].address_done)
      fail("AXI access taken during the AXI reset");
    #(period_ns * 0.4);
    aresetn = 1'b1;
    wait_for(UNTIL_AXI, ticket_write, AXI_WAIT, "write offered through the AXI reset");
    wait_for(UNTIL_AXI, ticket_read, AXI_WAIT, "read offered through the AXI reset");
    expected_edge = axi_release_edge + 4;
    if (axi.record[ticket_write].address_edge != expected_edge || axi.record[ticket_write].data_edge != expected_edge ||
        axi.record[ticket_read].address_edge != expected_edge)
      fail($sformatf("AXI accesses offered through the AXI reset taken at AR1+%0d, AR1+%0d and AR1+%0d clk edges, expected AR3",
                     axi.record[ticket_write].address_edge - axi_release_edge,
                     axi.record[ticket_write].data_edge - axi_release_edge,
                     axi.record[ticket_read].address_edge - axi_release_edge));
    if (axi.result(ticket_read) != 32'h6)
      fail($sformatf("LOSS_LIMIT reads %08h after a half-done write and the AXI reset, expected 00000006",
                     axi.result(ticket_read)));
    expect_register(REG_VC_WEIGHT, 32'h0000_0201, "write in the first aclk cycle after the AXI reset");
    expect_register(REG_CRD_LIMIT_HDR1, 32'h000A_060C, "register kept through the AXI reset");
    expect_register(REG_CTRL, ctrl_value(256, 128, 0), "register kept through the AXI reset");
    axi_write(REG_LOSS_LIMIT, 32'h5);
    expect_register(REG_LOSS_LIMIT, 32'h5, "write after the AXI reset");

    // a write whose AW and W transfer at A1 takes effect and one at A2 is abandoned; neither B response is
    // given, and the monitor fails on a B with no write outstanding
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      case_name($sformatf("write completed at A%0d of the AXI reset", edge_index));
      wait_for(UNTIL_ACLK_EDGE, 0, 4, "aclk edge");
      #(period_ns * 0.3);
      aresetn = 1'b0;
      if (edge_index == 2)
        wait_for(UNTIL_AXI_RESET, 1, 20, "AXI reset");
      ticket_write = axi.write(REG_LOSS_LIMIT, 32'(6 + edge_index));
      wait_for(UNTIL_AXI_RESET, edge_index, 20, "AXI reset");
      transfer_edge = edge_count;
      wait_for(UNTIL_AXI_RESET, 2, 20, "AXI reset");
      if (!axi.record[ticket_write].address_done || !axi.record[ticket_write].data_done ||
          axi.record[ticket_write].address_edge != transfer_edge || axi.record[ticket_write].data_edge != transfer_edge)
        fail($sformatf("the write did not transfer at A%0d", edge_index));
      axi.abandon = 1;
      cycles(16);
      #(period_ns * 0.4);
      aresetn = 1'b1;
      cycles(24);
      expect_register(REG_LOSS_LIMIT, 32'h7, $sformatf("write completed at A%0d of the AXI reset", edge_index));
    end

    // three late_end cases after an ERROR_COUNT clear that is the last of an odd number of writes since the AXI
    // reset, then a one-edge pulse: the clear is not applied again
    case_name("one-edge AXI reset after an ERROR_COUNT clear");
    wait_idle();
    if (writes_since_axi_reset % 2 != 0)
      axi_write(REG_VC_WEIGHT, 32'h0000_0201);
    axi_write(REG_ERROR_COUNT, 32'h0);
    model.error_events = 0;
    writes = writes_since_axi_reset;
    for (int i = 0; i < 3; i++) begin
      job = tlps.request(8'h40, 0, 4, 16'h0100);
      job.beats[0].sop = 1'b0;
      job.ignore_room = 1;
      void'(send(job));
    end
    wait_idle();
    cycles(4);
    expect_register(REG_ERROR_COUNT, 32'd3, "one-edge AXI reset: ERROR_COUNT after three late_end cases");
    one_edge_axi_reset("one-edge AXI reset after an ERROR_COUNT clear");
    cycles(12);
    expect_register(REG_ERROR_COUNT, 32'd3,
                    $sformatf("one-edge AXI reset after %0d writes, the last an ERROR_COUNT clear: ERROR_COUNT", writes));

    // AW and W transfer together at A2 of a one-edge pulse, after an even number of writes since the pulse
    case_name("VC_WEIGHT write at A2 of a one-edge AXI reset");
    if (writes_since_axi_reset % 2 != 0)
      axi_write(REG_VC_WEIGHT, 32'h0000_0201);
    one_edge_axi_reset("VC_WEIGHT write at A2 of a one-edge AXI reset");
    ticket_write = axi.write(REG_VC_WEIGHT, 32'h0000_0403);
    cycles(1);
    wait_for(UNTIL_ACLK_EDGE, 0, 4, "aclk edge");
    if (axi.record[ticket_write].address_edge != edge_count || axi.record[ticket_write].data_edge != edge_count)
      fail("VC_WEIGHT write at A2 of a one-edge AXI reset: AW and W did not transfer at A2");
    axi.abandon = 1;
    cycles(16);
    expect_register(REG_VC_WEIGHT, 32'h0000_0201, "VC_WEIGHT write at A2 of a one-edge AXI reset: VC_WEIGHT");

    // reads: neither the last read before a one-edge pulse nor one whose AR transfers at A2 gives a response
    // after it, and the monitor fails on an R response with no read outstanding
    case_name("reads around a one-edge AXI reset");
    if (reads_since_axi_reset % 2 == 0)
      axi_read(REG_LOSS_LIMIT, value);
    reads = reads_since_axi_reset;
    one_edge_axi_reset($sformatf("one-edge AXI reset after %0d reads", reads));
    cycles(16);
    one_edge_axi_reset("ERROR_COUNT read at A2 of a one-edge AXI reset");
    ticket_read = axi.read(REG_ERROR_COUNT);
    cycles(1);
    wait_for(UNTIL_ACLK_EDGE, 0, 4, "aclk edge");
    if (axi.record[ticket_read].address_edge != edge_count)
      fail("ERROR_COUNT read at A2 of a one-edge AXI reset: AR did not transfer at A2");
    axi.abandon = 1;
    cycles(16);
    expect_register(REG_ERROR_COUNT, 32'd3, "reads around a one-edge AXI reset: ERROR_COUNT");
    expect_register(REG_VC_WEIGHT, 32'h0000_0201, "reads around a one-edge AXI reset: VC_WEIGHT");
    finish_run();
  endtask

  // malformed input: the header's length governs
  task automatic check_errors(logic [4:0] bits, string what);
    expect_register(REG_ERROR, {27'h0, bits}, what);
    expect_register(REG_ERROR_COUNT, 32'(model.error_events), what);
    axi_write(REG_ERROR, 32'h1F);
    model.error_bits = '0;
  endtask

  // the DWs of a TLP as its header counts them, from the beats offered, with the beats never offered as zero
  function automatic void accepted_dw(tlp_job job, output dword_t expected[$]);
    logic [31:0] header;
    int total;
    header = job.beats[0].data[31:0];
    total = job.hdr_dw + (header[30] ? ((header[9:0] == 10'd0) ? 1024 : int'(header[9:0])) : 0);
    expected.delete();
    for (int i = 0; i < total; i++)
      expected.push_back((i / 16 < job.beats.size()) ? job.beats[i / 16].data[32 * (i % 16) +: 32] : 32'h0);
  endfunction

  // a TLP whose end beat carries the given tlp_end_dw, sent alone and watched on FDI
  task automatic end_dw_case(tlp_job job, logic [3:0] end_dw, string what);
    dword_t expected[$];
    job.beats[job.beats.size() - 1].end_dw = end_dw;
    accepted_dw(job, expected);
    model.watch(expected, {current_case, ": ", what});
    void'(send(job));
    wait_idle();
    if (model.watch_dw.size() > 0)
      fail($sformatf("%s: the TLP did not leave FDI", what));
  endtask

  function automatic void normal_traffic();
    void'(send(tlps.request(8'h60, 0, 20, 16'h0100)));
    void'(send(tlps.completion(0, 40, 160, 0, 16'h0200, 16'h0100, tlps.range(0, 255))));
    void'(send(tlps.request(8'h03, 4, 1, 16'h0300)));
  endfunction

  task automatic test_malformed();
    tlp_job job;
    beat_t stray;
    logic [3:0] end_values[3];
    end_values = '{4'h0, 4'h7, 4'hD};
    start_link(256, 64, 0, 8'hF0);
    normal_traffic();
    wait_idle();

    case_name("DR-10 (early end)");
    void'(send(tlps.cut_short(tlps.request(8'h60, 0, 32, 16'h0100), 1)));
    normal_traffic();
    wait_idle();
    check_errors(5'b00001, "early end");

    void'(send(tlps.cut_short(tlps.request(8'h40, 0, 40, 16'h0100), 0)));
    normal_traffic();
    wait_idle();
    check_errors(5'b00001, "early end on the start beat");

    case_name("DR-10 (late end)");
    job = tlps.request(8'h60, 0, 12, 16'h0100);
    job.beats[0].eop = 1'b0;
    stray = '0;
    stray.data = {16{32'hDEAD_0001}};
    stray.eop = 1'b1;
    stray.end_dw = 4'h3;
    job.beats.push_back(stray);
    void'(send(job));
    normal_traffic();
    wait_idle();
    check_errors(5'b00010, "late end");

    job = tlps.request(8'h60, 0, 12, 16'h0100);
    job.beats[0].eop = 1'b0;
    void'(send(job));
    normal_traffic();
    wait_idle();
    check_errors(5'b00010, "late end followed by a start beat");

    job = tlps.request(8'h40, 0, 4, 16'h0100);
    job.beats[0].sop = 1'b0;
    job.ignore_room = 1;
    void'(send(job));
    normal_traffic();
    wait_idle();
    check_errors(5'b00010, "stray beat");

    case_name("DR-10 (start in tlp)");
    job = tlps.request(8'h60, 0, 32, 16'h0100);
    job.beats.delete(2);
    job.beats[1].eop = 1'b0;
    void'(send(job));
    normal_traffic();
    wait_idle();
    check_errors(5'b00100, "start inside an open TLP");

    case_name("bad headers");
    job = tlps.request(8'h40, 0, 4, 16'h0100);
    job.beats[0].data[31:24] = 8'h00;
    job.ignore_room = 1;
    void'(send(job));
    normal_traffic();
    job = tlps.request(8'h40, 0, 4, 16'h0100, 0, 3);
    job.hdr_dw = 2;
    job.ignore_room = 1;
    void'(send(job));
    job = tlps.request(8'h60, 0, 4, 16'h0100, 0, 8);
    job.hdr_dw = 9;
    job.ignore_room = 1;
    void'(send(job));
    normal_traffic();
    job = tlps.request(8'h7B, 0, 200, 16'h0100);
    job.ignore_room = 1;
    void'(send(job));
    normal_traffic();
    wait_idle();
    check_errors(5'b01000, "bad headers");

    case_name("early ends in traffic");
    for (int i = 0; i < 4; i++) begin
      void'(send(tlps.cut_short(tlps.request(8'h60, 0, 48, 16'h0100), 2)));
      normal_traffic();
    end
    wait_idle();
    check_errors(5'b00001, "early ends in traffic");

    // tlp_end_dw below the header's last DW changes neither the DWs written nor the error state
    case_name("tlp_end_dw that disagrees with the header");
    foreach (end_values[i]) begin
      end_dw_case(tlps.request(8'h5B, 0, 12, 16'h0100), end_values[i],
                  $sformatf("tlp_end_dw %0d on a one-beat DMWr of 15 DW", end_values[i]));
      expect_register(REG_ERROR, 32'h0, $sformatf("tlp_end_dw %0d on a one-beat DMWr of 15 DW: ERROR", end_values[i]));
      expect_register(REG_ERROR_COUNT, 32'(model.error_events),
                      $sformatf("tlp_end_dw %0d on a one-beat DMWr of 15 DW: ERROR_COUNT", end_values[i]));
    end
    end_dw_case(tlps.request(8'h60, 0, 40, 16'h0100), 4'h2, "tlp_end_dw 2 on the third beat of a 44-DW MWr");
    expect_register(REG_ERROR, 32'h0, "tlp_end_dw 2 on the third beat of a 44-DW MWr: ERROR");
    expect_register(REG_ERROR_COUNT, 32'(model.error_events), "tlp_end_dw 2 on the third beat of a 44-DW MWr: ERROR_COUNT");

    // an early end keeps every DW of its end beat whatever tlp_end_dw says, and only the beats never sent are zero
    case_name("early end with tlp_end_dw below 15");
    end_dw_case(tlps.cut_short(tlps.request(8'h60, 0, 48, 16'h0100), 1), 4'h3,
                "early end on beat 1 of a 52-DW MWr with tlp_end_dw 3");
    check_errors(5'b00001, "early end on beat 1 with tlp_end_dw 3");
    end_dw_case(tlps.cut_short(tlps.request(8'h40, 0, 40, 16'h0100), 0), 4'h5,
                "early end on the start beat of a 43-DW MWr with tlp_end_dw 5");
    check_errors(5'b00001, "early end on the start beat with tlp_end_dw 5");
    finish_run();
  endtask

  // the start rule broken: the start beat of a 65-beat CplD carries its end marker, and a 65-beat CplD into
  // the same queue follows in the next cycle, so the two ask for 130 of the queue's 128 beats; this run is not
  // in design.json and must fail
  task automatic test_start_rule();
    start_link(512, 64, 0, 8'hF0);
    void'(send(tlps.cut_short(tlps.completion(0, 1024, 4096, 0, 16'h0200, 16'h0100, 1), 0)));
    void'(send(tlps.completion(0, 1024, 4096, 0, 16'h0200, 16'h0100, 2)));
    wait_idle();
    finish_run();
  endtask

  // random back-pressure on every interface
  task automatic test_backpressure();
    int mps_choice[3];
    int mps;
    int tag;
    int tc;
    int total;
    mps_choice = '{128, 256, 512};
    mps = mps_choice[tlps.range(0, 2)];

    // an NP write needs up to 32 data credits above the two reserves, so smaller pools could starve it
    set_limits(0, tlps.range(2, 16), tlps.range(1, 8), tlps.range(2, 16), tlps.range(2 * mps / 16 + 32, 512));
    set_limits(1, tlps.range(2, 16), tlps.range(1, 8), tlps.range(2, 16), tlps.range(2 * mps / 16 + 32, 512));
    start_link(mps, (tlps.range(0, 1) == 1) ? 128 : 64, 1, (tlps.range(0, 1) == 1) ? 8'hF0 : 8'hAA);
    trdy_percent = 70;
    gap_percent = 20;
    credit_percent = 50;
    for (int i = 0; i < 160; i++) begin
      void'(send(tlps.random_tlp()));
      if (i % 20 == 10) begin
        tag = tlps.range(0, 255);
        total = 8 * 16;
        tc = tlps.range(0, 7);
        for (int k = 0; k < 8; k++)
          void'(send(tlps.completion(tc, 4, total - 16 * k, (16 * k) % 128, 16'h0200, 16'h0100, tag)));
      end
    end
    for (int i = 0; i < 4; i++) begin
      cycles(tlps.range(200, 400));
      stall_on(400);
      cycles(tlps.range(2, 20));
      stall_off();
    end
    wait_sent(8000);
    wait_idle(8000);
    trdy_percent = 100;
    gap_percent = 0;
    credit_percent = 100;
    long_completion_cases("fdi_pl_trdy low during long completions", 12, 0);
    finish_run();
  endtask

  function automatic int watchdog_cycles(string name);
    case (name)
      "workload": return 9000;
      "latency": return 6000;
      "completions", "fdi_link": return 60000;
      default: return 30000;
    endcase
  endfunction

  initial begin
    model = new;
    cycle = 0;
    edge_count = 0;
    rst_n = 1'b1;
    aresetn = 1'b1;
    tlp_valid = 1'b0;
    tlp_data = '0;
    tlp_sop = 1'b0;
    tlp_eop = 1'b0;
    tlp_end_dw = 4'h0;
    tlp_hdr_dw = 4'h0;
    fdi_pl_trdy = 1'b0;
    fdi_pl_stallreq = 1'b0;
    fdi_pl_state_sts = STATE_RESET;
    crd_valid = 1'b0;
    crd_vc = 1'b0;
    crd_ph = 8'h00;
    crd_nph = 8'h00;
    crd_cplh = 8'h00;
    crd_data = 12'h000;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h000;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h000;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    link_state = STATE_RESET;
    stall_request = 0;
    stall_cycling = 0;
    stall_raised = 0;
    stall_countdown = 0;
    flit_faults_counted = 0;
    flit_waits = 0;
    flit_wait_least = 0;
    flit_wait_most = 0;
    trdy_percent = 100;
    trdy_period = 0;
    trdy_low = 0;
    trdy_forced = 0;
    trdy_forced_high = 0;
    gap_period = 0;
    gap_low = 0;
    link_leaving = 0;
    credit_data_chunk = 4095;
    credit_percent = 100;
    credit_turn = 0;
    manual_credit = 0;
    current_beat = 0;
    west_taken = 0;
    west_drop = 0;
    driver_hold = 0;
    gap_percent = 0;
    start_with_room = 0;
    checks_on = 0;
    west_strict = 0;
    start_wait = 0;
    start_queue_before = -1;
    start_beats_before = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    arst_low_edges = 0;
    arst_high_edges = 0;
    core_reset_done = 0;
    axi_reset_done = 0;
    core_release_edge = 0;
    axi_release_edge = 0;
    accept_watch = 0;
    accept_edge = 0;
    need_entry = 1;
    hold = 0;
    linkerror_expected = 1;
    linkerror_free_until = 1000000;
    active_run = 0;
    nonactive_run = 0;
    valid_low_run = 0;
    kept_run = 0;
    drop_events = 0;
    closed_before = 1;
    state_now = STATE_RESET;
    state_before = STATE_RESET;
    foreach (request_history[i])
      request_history[i] = 0;
    foreach (room_low_seen[i])
      room_low_seen[i] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    link_random_state = 32'h7F4A7C15 ^ (32'(seed) * 32'hC2B2AE35);
    if (link_random_state == 0)
      link_random_state = 1;
    tlps = new(model, seed);
    view = new(model);
    view.test_name = test_name;
    axi = new(model, view);

    power_on_reset();
    started = 1;
  end

  initial begin
    wait (started);
    cycles(watchdog_cycles(test_name));
    fail("watchdog expired");
  end

  // each run in its own process, so that each compiles on its own
  initial begin
    wait (started);
    case (test_name)
      "workload", "latency", "ordering", "credits", "completions", "fdi_link", "registers", "reset_core",
      "reset_axi", "malformed", "backpressure", "start_rule": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (started);
    if (test_name == "latency")
      test_latency();
  end

  initial begin
    wait (started);
    if (test_name == "ordering")
      test_ordering();
  end

  initial begin
    wait (started);
    if (test_name == "credits")
      test_credits();
  end

  initial begin
    wait (started);
    if (test_name == "completions")
      test_completions();
  end

  initial begin
    wait (started);
    if (test_name == "fdi_link")
      test_fdi_link();
  end

  initial begin
    wait (started);
    if (test_name == "registers")
      test_registers();
  end

  initial begin
    wait (started);
    if (test_name == "reset_core")
      test_reset_core();
  end

  initial begin
    wait (started);
    if (test_name == "reset_axi")
      test_reset_axi();
  end

  initial begin
    wait (started);
    if (test_name == "malformed")
      test_malformed();
  end

  initial begin
    wait (started);
    if (test_name == "backpressure")
      test_backpressure();
  end

  initial begin
    wait (started);
    if (test_name == "start_rule")
      test_start_rule();
  end

endmodule
