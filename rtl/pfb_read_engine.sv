module pfb_read_engine
  import pfb_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_next_n,
  input  logic scan_en,

  input  logic grant_coming,
  input  grant_t grant,
  input  logic [6:0] grant_beats,
  input  logic [3:0] grant_end_dw,
  input  logic [5:0] grant_onehot,
  input  logic grant_single,
  output logic grant_room,
  input  logic flush,
  input  logic flush_next,
  input  logic out_taken,
  input  logic out_short,
  input  logic [1:0] out_extra,

  input  logic [5:0] avail,
  input  logic [5:0][511:0] rd_data,
  output logic [5:0] active,
  output logic [5:0] own_next,
  output logic go,
  output logic adv,
  output logic copy,
  output logic keep,

  output logic [5:0] release_valid,
  output logic [6:0] release_beats,
  output stream_t stream,
  output logic stream_coming,
  output logic release_coming,
  output logic idle
);

  // one granted read: up to three segments (header beat, the TLP's own DWs, the merged completion)
  typedef struct packed {
    logic [2:0] queue_number;
    logic [5:0] queue_onehot;
    logic dropped;
    logic first_piece;
    logic last_piece;
    logic merged;
    logic [6:0] piece;
    logic [10:0] count_dw;
    logic [3:0] hdr_dw;
    logic [10:0] merge_len_dw;
    logic starts_copy;
    logic [3:0] copy_first_dw;
    logic [3:0] split_lane;
    logic [6:0] beats;
    logic single;
    logic [3:0] first_dw;
    logic [3:0] last_dw;
    logic seg_adv;
    logic [6:0] release_own;
    logic capture;
    logic [6:0] merge_beats;
    logic merge_single;
    logic [3:0] merge_first_dw;
    logic [3:0] merge_last_dw;
    logic pair_back;
    logic pair_flat;
    logic [3:0] pair_turn;
    logic [3:0] pair_end;
  } job_t;

  typedef enum logic [1:0] {
    PHASE_COPY = 2'd0,
    PHASE_OWN = 2'd1,
    PHASE_MERGE = 2'd2
  } phase_e;

  typedef struct packed {
    phase_e phase;
    logic [6:0] beats_left;
    logic one_left;
    logic seg_first;
    logic seg_second;
    logic sop;
  } progress_t;

  // job from the arriving grant; its beat count and end DW come registered with it
  job_t arriving;
  logic [3:0] own_end;
  logic [6:0] own_beats;
  logic [3:0] merge_end;
  logic unused_grant;

  assign own_end = grant_end_dw;
  assign own_beats = grant_beats;
  assign merge_end = grant.merge_hdr_dw + grant.merge_len_dw[3:0] - 4'd1;
  assign unused_grant = ^{grant.addr, grant.merge_addr, grant.start_dw[10:4], grant.count_dw[10:4]};

  // A later piece's header goes into the lanes of its first payload beat below the payload, rotated so that it
  // ends next to the payload. Only when the payload starts below the header length does the header's front
  // need a beat of its own, which then ends at lane 15.
  logic later_piece;
  logic header_wraps;
  logic [3:0] header_lane;

  assign later_piece = ~grant.first_piece;
  assign header_wraps = later_piece & (grant.start_dw[3:0] < grant.hdr_dw);
  assign header_lane = grant.start_dw[3:0] - grant.hdr_dw;

  always_comb begin
    arriving.queue_number = grant.queue;
    arriving.queue_onehot = grant_onehot;
    arriving.dropped = flush;
    arriving.first_piece = grant.first_piece;
    arriving.last_piece = grant.last_piece;
    arriving.merged = grant.merged;
    arriving.piece = grant.piece;
    arriving.count_dw = grant.count_dw;
    arriving.hdr_dw = grant.hdr_dw;
    arriving.merge_len_dw = grant.merge_len_dw;
    arriving.starts_copy = header_wraps;
    arriving.copy_first_dw = header_lane;
    arriving.split_lane = grant.start_dw[3:0];
    arriving.beats = own_beats;
    arriving.single = grant_single;
    arriving.first_dw = header_wraps ? 4'd0 : (later_piece ? header_lane : grant.start_dw[3:0]);
    arriving.last_dw = own_end - 4'd1;
    arriving.seg_adv = grant.last_piece | (own_end == 4'd0);
    arriving.release_own = arriving.seg_adv ? own_beats : own_beats - 7'd1;
    arriving.capture = grant.first_piece & ~grant.last_piece;
    arriving.merge_beats = grant.merged ? grant.merge_beats : 7'd0;
    arriving.merge_single = grant.merged & (grant.merge_beats == 7'd1);
    arriving.merge_first_dw = grant.merge_hdr_dw;
    arriving.merge_last_dw = merge_end;
    arriving.pair_back = grant.merged & (own_end != 4'd0) & (own_end <= grant.merge_hdr_dw);
    arriving.pair_flat = own_end == grant.merge_hdr_dw;
    arriving.pair_turn = own_end - grant.merge_hdr_dw;
    arriving.pair_end = own_end;
  end

  progress_t fresh;

  assign fresh.phase = header_wraps ? PHASE_COPY : PHASE_OWN;
  assign fresh.beats_left = arriving.beats;
  assign fresh.one_left = grant_single;
  assign fresh.seg_first = 1'b1;
  assign fresh.seg_second = 1'b0;
  assign fresh.sop = 1'b1;

  // the grant being read, and two waiting
  logic current_valid;
  job_t current;
  progress_t progress;
  logic [1:0] waiting_valid;
  job_t waiting [2];

  // active job: a grant is read from the cycle after it arrives, so the queue selects come from flops
  logic a_valid;
  job_t a_job;
  progress_t a_state;
  logic a_dropped;

  assign a_valid = current_valid;
  assign a_job = current;
  assign a_state = progress;
  assign a_dropped = a_job.dropped | flush;

  logic unused_beats;

  assign unused_beats = ^{a_job.beats, a_job.single};

  // beat of this cycle
  logic seg_last;
  logic job_last;
  logic delivered;
  logic [3:0] plain_first_dw;
  logic [3:0] plain_last_dw;
  logic [3:0] beat_first_dw;
  logic [3:0] beat_last_dw;
  logic [6:0] beat_release;
  logic beat_emit;
  logic [1:0] beat_high;
  logic beat_low;
  logic beat_splice;
  logic beat_overlay;

  assign seg_last = (a_state.phase == PHASE_COPY) | a_state.one_left;
  assign job_last = seg_last
                  & ((a_state.phase == PHASE_MERGE) | ((a_state.phase == PHASE_OWN) & ~a_job.merged));

  // free places of the output FIFO, skid and output register
  // A read needs three, its own and two for the beats beyond one a chunk that the chunks packed around it may
  // write. The report of the cycle before counts at once, so that a read follows each beat taken.
  localparam int PATH_PLACES = 10;

  logic [3:0] places;
  logic [4:0] places_sum;
  logic [3:0] places_next;
  logic chunk_read;
  logic places_three;
  logic places_two;
  logic places_one;
  logic room;
  logic select_valid;

  assign places_sum = 5'(places) + 5'(out_taken) + 5'(out_short) - 5'(out_extra) - 5'(chunk_read);

  assign places_next = 4'(places_sum);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush) begin
      places <= 4'(PATH_PLACES);
      places_three <= 1'b1;
      places_two <= 1'b1;
      places_one <= 1'b1;
    end else begin
      places <= places_next;
      places_three <= places_next >= 4'd3;
      places_two <= places_next >= 4'd2;
      places_one <= places_next >= 4'd1;
    end
  end

  assign room = places_three | (places_two & (out_taken | out_short)) | (places_one & out_taken & out_short);

  assign go = a_dropped | room | ~beat_emit;

  assign delivered = a_valid & go & (copy | |(active & avail));

  always_comb begin
    unique case (a_state.phase)
      PHASE_COPY: begin
        plain_first_dw = a_job.copy_first_dw;
        plain_last_dw = 4'd15;
        beat_release = 7'd0;
      end
      PHASE_MERGE: begin
        plain_first_dw = a_state.seg_first ? a_job.merge_first_dw : 4'd0;
        plain_last_dw = seg_last ? a_job.merge_last_dw : 4'd15;
        beat_release = seg_last ? a_job.merge_beats : 7'd0;
      end
      default: begin
        plain_first_dw = a_state.seg_first ? a_job.first_dw : 4'd0;
        plain_last_dw = seg_last ? a_job.last_dw : 4'd15;
        beat_release = seg_last ? a_job.release_own : 7'd0;
      end
    endcase
  end

  // cut of a merged pair
  // C1 is cut at lane pair_turn of each beat, so that its last hdr_dw(C2) DWs fill the lanes of C2's header
  // (the splice) and no chunk inside the pair is short. When C1 ends within C2's header length the chunks run
  // a beat behind, and a C1 of one such beat is laid below C2's payload by completion shaping instead.
  logic [3:0] splice_last_dw;
  logic [1:0] back_high;

  assign splice_last_dw = a_job.pair_turn + (a_job.merge_single ? a_job.merge_last_dw : 4'd15);
  assign back_high = a_job.pair_flat ? SOURCE_BEFORE : SOURCE_EARLIER;

  always_comb begin
    beat_first_dw = plain_first_dw;
    beat_last_dw = plain_last_dw;
    beat_emit = 1'b1;
    beat_high = SOURCE_BEAT;
    beat_low = 1'b0;
    beat_splice = 1'b0;
    beat_overlay = 1'b0;
    if (a_job.merged && (a_state.phase == PHASE_OWN)) begin
      if (!a_job.pair_back) begin
        beat_first_dw = a_state.seg_first ? 4'd0 : a_job.pair_turn;
        beat_last_dw = a_job.pair_turn - 4'd1;
        beat_high = a_state.seg_first ? SOURCE_BEAT : SOURCE_BEFORE;
      end else begin
        beat_emit = ~a_state.seg_first;
        beat_first_dw = a_state.seg_second ? 4'd0 : a_job.pair_turn;
        beat_last_dw = a_job.pair_turn - 4'd1;
        beat_high = a_state.seg_second ? SOURCE_BEFORE : back_high;
        beat_low = 1'b1;
      end
    end else if (a_job.merged && (a_state.phase == PHASE_MERGE) && a_state.seg_first) begin
      if (a_job.pair_back && a_job.single) begin
        beat_overlay = 1'b1;
        beat_first_dw = a_job.merge_first_dw - a_job.pair_end;
      end else begin
        beat_first_dw = a_job.pair_turn;
        beat_last_dw = splice_last_dw;
        beat_high = a_job.pair_back ? back_high : SOURCE_BEFORE;
        beat_low = a_job.pair_back;
        beat_splice = 1'b1;
      end
    end
  end

  // progress after a delivered beat
  progress_t stepped;

  always_comb begin
    stepped = a_state;
    stepped.sop = 1'b0;
    stepped.seg_first = 1'b0;
    stepped.seg_second = a_state.seg_first;
    if (a_state.phase == PHASE_COPY) begin
      stepped.phase = PHASE_OWN;
      stepped.seg_first = 1'b1;
      stepped.seg_second = 1'b0;
    end else if (seg_last) begin
      stepped.phase = PHASE_MERGE;
      stepped.beats_left = a_job.merge_beats;
      stepped.one_left = a_job.merge_single;
      stepped.seg_first = 1'b1;
      stepped.seg_second = 1'b0;
    end else begin
      stepped.beats_left = a_state.beats_left - 7'd1;
      stepped.one_left = a_state.beats_left == 7'd2;
    end
  end

  // job and grant queue update
  logic finishing;
  logic promote;
  logic take_arriving;
  logic push_arriving;
  logic current_valid_next;
  job_t current_next;
  progress_t progress_next;
  logic [1:0] waiting_valid_next;
  job_t waiting_next [2];
  logic [1:0] left_valid;
  job_t left [2];

  assign finishing = delivered & job_last;
  assign promote = current_valid & finishing & waiting_valid[0];
  assign take_arriving = grant.valid & (~current_valid | (finishing & ~waiting_valid[0]));
  assign push_arriving = grant.valid & ~take_arriving;

  always_comb begin
    current_valid_next = current_valid & ~finishing;
    current_next = current;
    progress_next = delivered ? stepped : progress;
    if (promote) begin
      current_valid_next = 1'b1;
      current_next = waiting[0];
      progress_next.phase = waiting[0].starts_copy ? PHASE_COPY : PHASE_OWN;
      progress_next.beats_left = waiting[0].beats;
      progress_next.one_left = waiting[0].single;
      progress_next.seg_first = 1'b1;
      progress_next.seg_second = 1'b0;
      progress_next.sop = 1'b1;
    end else if (take_arriving) begin
      current_valid_next = 1'b1;
      current_next = arriving;
      progress_next = fresh;
    end
    current_next.dropped = current_next.dropped | flush;
  end

  always_comb begin
    left_valid = promote ? {1'b0, waiting_valid[1]} : waiting_valid;
    left[0] = promote ? waiting[1] : waiting[0];
    left[1] = waiting[1];
    waiting_valid_next = left_valid;
    waiting_next[0] = left[0];
    waiting_next[1] = left[1];
    if (push_arriving) begin
      if (left_valid[0]) begin
        waiting_valid_next[1] = 1'b1;
        waiting_next[1] = arriving;
      end else begin
        waiting_valid_next[0] = 1'b1;
        waiting_next[0] = arriving;
      end
    end
    waiting_next[0].dropped = waiting_next[0].dropped | flush;
    waiting_next[1].dropped = waiting_next[1].dropped | flush;
  end

  // engine clock, all but the room copy
  logic engine_open;
  logic engine_clk;

  pfb_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_open),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  // a grant registered now arrives next cycle, another one the cycle after
  logic [2:0] held_next;

  assign held_next = 3'(current_valid_next) + 3'(waiting_valid_next[0]) + 3'(waiting_valid_next[1]) + 3'(grant_room);

  always_ff @(posedge engine_clk) begin
    if (!rst_sync_n) begin
      current_valid <= 1'b0;
      waiting_valid <= '0;
      grant_room <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      waiting_valid <= waiting_valid_next;
      grant_room <= held_next <= 3'd2;
    end
  end

  always_ff @(posedge engine_clk) begin
    current <= current_next;
    progress <= progress_next;
    waiting[0] <= waiting_next[0];
    waiting[1] <= waiting_next[1];
  end

  // queue enables and controls, registered from the next job state so that each queue sees flops; they
  // equal the same terms of the job in flops
  typedef struct packed {
    logic copy;
    logic adv;
    logic keep;
  } controls_t;

  function automatic controls_t controls(input job_t job, input progress_t state);
    logic seg_end;
    logic job_end;
    controls_t result;
    seg_end = (state.phase == PHASE_COPY) | state.one_left;
    job_end = seg_end & ((state.phase == PHASE_MERGE) | ((state.phase == PHASE_OWN) & ~job.merged));
    result.copy = state.phase == PHASE_COPY;
    result.adv = ~seg_end | (state.phase == PHASE_MERGE) | job.seg_adv;
    result.keep = ~job_end;
    return result;
  endfunction

  controls_t queue_controls;

  always_ff @(posedge engine_clk) begin
    if (!rst_sync_n) begin
      active <= '0;
    end else begin
      active <= current_next.queue_onehot & {6{current_valid_next}};
    end
  end

  always_ff @(posedge engine_clk) begin
    queue_controls <= controls(current_next, progress_next);
  end

  assign copy = queue_controls.copy;
  assign adv = queue_controls.adv;
  assign keep = queue_controls.keep;

  // a queue's data is let onto the spine while its job reads its own DWs, whether or not the beat moves in
  // this cycle; each queue registers its own data selects from this
  assign own_next = current_next.queue_onehot & {6{current_valid_next & (progress_next.phase != PHASE_COPY)}};

  // beat releases, one queue a cycle
  logic [5:0][7:0] owed;
  logic [2:0] turn;
  logic [5:0] owing;
  logic [5:0] pick;
  logic [5:0] added;
  logic [5:0] freed;
  logic [6:0] freed_beats;

  for (genvar q = 0; q < 6; q++) begin : g_owed
    assign owing[q] = owed[q] != 8'd0;
    assign added[q] = delivered & (beat_release != 7'd0) & active[q];
  end

  // a release is counted a cycle after its beat, off the read path
  always_ff @(posedge engine_clk) begin
    if (!rst_sync_n) begin
      freed <= '0;
    end else begin
      freed <= added;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (|added) begin
      freed_beats <= beat_release;
    end
  end

  always_comb begin
    pick = '0;
    for (int step = 5; step >= 0; step--) begin
      if (owing[(32'(turn) + step) % 6]) begin
        pick = 6'(1) << ((32'(turn) + step) % 6);
      end
    end
  end

  logic [7:0] paid;

  always_comb begin
    paid = '0;
    for (int q = 0; q < 6; q++) begin
      if (pick[q]) begin
        paid = owed[q][7] ? 8'd127 : owed[q];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_sync_n) begin
      owed <= '0;
      turn <= '0;
      release_valid <= '0;
      release_beats <= '0;
    end else begin
      for (int q = 0; q < 6; q++) begin
        owed[q] <= owed[q] - (pick[q] ? paid : 8'd0) + (freed[q] ? 8'(freed_beats) : 8'd0);
      end
      if (|owing) begin
        turn <= (turn == 3'd5) ? 3'd0 : turn + 3'd1;
      end
      release_valid <= pick;
      release_beats <= paid[6:0];
    end
  end

  // select register: one OR chain per channel, then one OR
  // Each channel merges from the west along its half of the die (NP, then P, then CPL). The kept wires stop
  // synthesis from balancing the six inputs into one tree, which the placer puts midway and which then draws
  // every queue's read data across the middle of the die.
  (* keep *) logic [511:0] chain_np0;
  (* keep *) logic [511:0] chain_np1;
  (* keep *) logic [511:0] chain_p0;
  (* keep *) logic [511:0] chain_p1;
  (* keep *) logic [511:0] channel0;
  (* keep *) logic [511:0] channel1;
  logic select_clk;
  stream_t select_next;

  assign chain_np0 = rd_data[Q_NP0];
  assign chain_np1 = rd_data[Q_NP1];
  assign chain_p0 = chain_np0 | rd_data[Q_P0];
  assign chain_p1 = chain_np1 | rd_data[Q_P1];
  assign channel0 = chain_p0 | rd_data[Q_CPL0];
  assign channel1 = chain_p1 | rd_data[Q_CPL1];

  assign chunk_read = delivered & ~a_dropped & beat_emit;

  always_comb begin
    select_next.valid = delivered & ~a_dropped;
    select_next.emit = beat_emit;
    select_next.high_source = beat_high;
    select_next.low_source = beat_low;
    select_next.splice = beat_splice;
    select_next.pair_overlay = beat_overlay;
    select_next.data = channel0 | channel1;
    select_next.first_dw = beat_first_dw;
    select_next.last_dw = beat_last_dw;
    select_next.sop = a_state.sop;
    select_next.eop = job_last;
    select_next.merge_start = (a_state.phase == PHASE_MERGE) & a_state.seg_first;
    select_next.copy = a_state.phase == PHASE_COPY;
    select_next.overlay = (a_state.phase == PHASE_OWN) & a_state.seg_first & ~a_job.first_piece;
    select_next.capture = delivered & (a_state.phase == PHASE_OWN) & a_state.seg_first & a_job.capture;
    select_next.split_lane = (beat_splice | beat_overlay) ? a_job.merge_first_dw : a_job.split_lane;
    select_next.queue = a_job.queue_number;
    select_next.first_piece = a_job.first_piece;
    select_next.last_piece = a_job.last_piece;
    select_next.merged = a_job.merged;
    select_next.piece = a_job.piece;
    select_next.count_dw = a_job.count_dw;
    select_next.hdr_dw = beat_overlay ? a_job.pair_end : a_job.hdr_dw;
    select_next.merge_len_dw = a_job.merge_len_dw;
  end

  // the beat fields reset with the gate open, the data is held by valid alone
  pfb_clock_gate u_select_gate (
    .clk(engine_clk),
    .enable(a_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  logic select_capture;
  logic [511:0] select_data;
  stream_t select_fields;

  always_ff @(posedge engine_clk) begin
    if (!rst_sync_n) begin
      select_valid <= 1'b0;
      select_capture <= 1'b0;
    end else begin
      select_valid <= select_next.valid;
      select_capture <= select_next.capture;
    end
  end

  always_ff @(posedge select_clk) begin
    select_data <= select_next.data;
  end

  always_ff @(posedge select_clk) begin
    if (!rst_sync_n) begin
      select_fields <= '0;
    end else begin
      select_fields <= select_next;
    end
  end

  always_comb begin
    stream = select_fields;
    stream.valid = select_valid;
    stream.capture = select_capture;
    stream.data = select_data;
  end

  assign idle = ~current_valid & ~|waiting_valid & ~|freed & ~|owing & ~select_valid;

  // select and release sources
  assign stream_coming = current_valid;

  assign release_coming = |owing;

  // open flag
  always_ff @(posedge clk) begin
    engine_open <= !rst_next_n || !rst_sync_n || flush_next || grant_coming || grant.valid || current_valid
                   || |waiting_valid || |freed || |owing || select_valid;
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_sync_n || a_valid || |added || |owing || |freed || (current_valid_next != current_valid)
                      || (waiting_valid_next != waiting_valid) || ((held_next <= 3'd2) != grant_room)
                      || (current_next != current) || (progress_next != progress)
                      || (waiting_next[0] != waiting[0]) || (waiting_next[1] != waiting[1])
                      || ((current_next.queue_onehot & {6{current_valid_next}}) != active)
                      || (controls(current_next, progress_next) != queue_controls)
                      || (pick != release_valid) || (paid[6:0] != release_beats) || (select_next.valid != select_valid)
                      || (select_next.capture != select_capture);

  engine_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !engine_open));

  // the count of free places never leaves its range
  places_range: assert property (@(posedge clk) disable iff (!reset_seen || !rst_sync_n || flush)
                                 places_sum <= 5'(PATH_PLACES));

endmodule
