module pfb_fdi_tx #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_next_n,
  input  logic scan_en,
  input  logic east_open,
  input  logic pack_valid,
  input  logic [511:0] pack_data,
  input  logic [2:0] pack_ends,
  input  logic pack_second,
  input  logic [511:0] pack_second_data,
  input  logic [2:0] pack_second_ends,
  input  logic pack_empty,
  input  logic pack_busy,
  input  logic pack_chunk,
  input  logic shape_valid,
  input  logic stream_valid,
  output logic out_hungry,
  input  logic grant_valid,
  output logic [511:0] fdi_lp_data,
  output logic fdi_lp_valid,
  output logic fdi_lp_irdy,
  output logic fdi_lp_stallack,
  output logic fdi_lp_linkerror,
  input  logic fdi_pl_trdy,
  input  logic fdi_pl_stallreq,
  input  logic [3:0] fdi_pl_state_sts,
  output logic out_taken,
  output logic out_short,
  output logic [1:0] out_extra,
  output logic link_sending,
  output logic link_enter,
  output logic link_enter_next,
  output logic credits_kept,
  output logic flush,
  output logic flush_next,
  output logic [2:0] ev_tlp_out,
  output logic ev_flit,
  output logic [7:0] ev_drop,
  output logic out_empty
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 3);

  localparam logic [3:0] STATE_RESET = 4'h0;
  localparam logic [3:0] STATE_ACTIVE = 4'h1;
  localparam logic [3:0] STATE_LINK_ERROR = 4'hA;
  localparam logic [3:0] STATE_DISABLED = 4'hC;

  logic [FIFO_DEPTH-1:0][511:0] fifo_data;
  logic [FIFO_DEPTH-1:0][2:0] fifo_ends;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] fifo_count;

  logic skid_valid;
  logic [511:0] skid_data;
  logic [2:0] skid_ends;

  logic out_valid;
  logic [2:0] out_ends;
  logic present;
  logic [1:0] sent_beats;

  logic [3:0] state;
  logic state_seen;
  logic active_before;
  logic stall_request;
  logic stall_ack;
  logic error_hold;
  logic [7:0] outstanding;

  logic transfer;
  logic out_free;
  logic fifo_empty;
  logic bypass;
  logic bypass_open;
  logic push_from_fifo;
  logic push;
  logic [511:0] push_data;
  logic [2:0] push_ends;
  logic write_first;
  logic write_second;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [COUNT_BITS-1:0] fifo_count_next;
  logic skid_valid_next;
  logic out_valid_next;
  logic [1:0] sent_beats_next;
  logic active;
  logic entry;
  logic link_down;
  logic link_down_before;
  logic link_loss;
  logic left_unacked;
  logic path_run;
  logic present_taken;
  logic present_waits;
  logic present_held;
  logic present_next;
  logic flit_boundary;
  logic idle_boundary;
  logic [7:0] outstanding_sum;
  logic short_next;
  logic [1:0] extra_next;

  // output FIFO: beat A bypasses it when it and the skid are empty
  assign transfer = present && fdi_pl_trdy;

  assign out_free = !out_valid || transfer;

  assign fifo_empty = (fifo_count == '0);

  assign bypass_open = fifo_empty && !skid_valid;

  assign bypass = pack_valid && bypass_open;

  assign push_from_fifo = !fifo_empty && !skid_valid;

  assign push = push_from_fifo || bypass;

  assign push_data = fifo_empty ? pack_data : fifo_data[read_pointer];

  assign push_ends = fifo_empty ? pack_ends : fifo_ends[read_pointer];

  assign write_first = bypass ? pack_second : pack_valid;

  assign write_second = !bypass && pack_second;

  assign write_pointer_next = write_pointer + POINTER_BITS'(write_first) + POINTER_BITS'(write_second);

  assign fifo_count_next = fifo_count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(push_from_fifo);

  // output path clock
  logic path_open;
  logic path_clk;

  pfb_clock_gate u_path_gate (
    .clk(clk),
    .enable(path_open),
    .scan_en(scan_en),
    .gated_clk(path_clk)
  );

  always_ff @(posedge path_clk) begin
    if (!rst_core_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fifo_count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(push_from_fifo);
      write_pointer <= write_pointer_next;
      fifo_count <= fifo_count_next;
    end
  end

  logic upstream;

  assign upstream = shape_valid || pack_busy;

  // The packer's beats settle too late for a clock gate, so an entry's gate opens a cycle ahead when the entry
  // will be free at the write pointer or the one after it, and in the cycle that pops it from flops alone.
  logic [FIFO_DEPTH-1:0] fifo_open;
  logic [FIFO_DEPTH-1:0] fifo_open_next;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo_open
    assign fifo_open_next[i] = upstream
                               && (((write_pointer_next == POINTER_BITS'(i)) && (fifo_count_next < COUNT_BITS'(FIFO_DEPTH)))
                                   || ((write_pointer_next + POINTER_BITS'(1) == POINTER_BITS'(i))
                                       && (fifo_count_next < COUNT_BITS'(FIFO_DEPTH - 1))));
  end

  always_ff @(posedge path_clk) begin
    if (!rst_core_n || flush) begin
      fifo_open <= '0;
    end else begin
      fifo_open <= fifo_open_next;
    end
  end

  // entry selects from flops only
  logic [FIFO_DEPTH-1:0] takes_first;
  logic [FIFO_DEPTH-1:0] fifo_load;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_takes_first
    assign takes_first[i] = (write_pointer == POINTER_BITS'(i)) && !bypass_open;
    assign fifo_load[i] = fifo_open[i] || (push_from_fifo && (read_pointer == POINTER_BITS'(i)));
  end

  always_ff @(posedge path_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_load[i]) begin
        fifo_data[i] <= takes_first[i] ? pack_data : pack_second_data;
        fifo_ends[i] <= takes_first[i] ? pack_ends : pack_second_ends;
      end
    end
  end

  // output register and skid: only these see fdi_pl_trdy
  assign skid_valid_next = skid_valid ? !out_free : (push && !out_free);

  assign out_valid_next = out_free ? (skid_valid || push) : 1'b1;

  always_ff @(posedge path_clk) begin
    if (!rst_core_n || flush) begin
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      out_valid <= out_valid_next;
    end
  end

  // an empty skid takes every beat
  always_ff @(posedge path_clk) begin
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_ends <= push_ends;
    end
  end

  // The output register holds by multiplexer behind a gate opened by a flop, to keep fdi_pl_trdy out of every
  // gate enable. flow/synth.tcl keeps these multiplexers.
  logic out_open;
  logic out_open_next;
  logic out_clk;

  assign out_open_next = skid_valid || !fifo_empty || upstream;

  always_ff @(posedge path_clk) begin
    out_open <= out_open_next;
  end

  pfb_clock_gate u_out_gate (
    .clk(path_clk),
    .enable(out_open),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  logic beat_ready;
  logic [511:0] out_data_next;

  assign beat_ready = skid_valid || push;

  assign out_data_next = bypass_open ? pack_data : (skid_valid ? skid_data : fifo_data[read_pointer]);

  always_ff @(posedge out_clk) begin
    if (out_free && beat_ready) begin
      out_ends <= bypass_open ? pack_ends : (skid_valid ? skid_ends : fifo_ends[read_pointer]);
    end
  end

  // the output register is empty after a taken beat
  logic empty_taken;

  assign empty_taken = !beat_ready && (!out_valid || present);

  // Each DW loads from its own copies of the output valid and present flops, so fdi_pl_trdy drives 16 local
  // selects. The copies load from their own held values through one gate on fdi_pl_trdy (pfb_late_select). keep
  // stops synthesis from merging the copies.
  localparam int OUT_SLICES = 16;

  logic path_reset;
  logic [OUT_SLICES-1:0] slice_load;

  assign path_reset = !rst_core_n || flush;

  for (genvar s = 0; s < OUT_SLICES; s++) begin : g_out_slice
    logic slice_empty;
    logic slice_present;
    logic load;
    logic empty_held;
    logic present_clear;
    logic empty_next;
    logic slice_present_next;

    // A taken beat can only set empty and clear present, so a flag loads its held value or, with fdi_pl_trdy
    // high, the taken one. The reset is folded into the held value so that the select stays the last gate.
    assign empty_held = path_reset || (slice_empty && !beat_ready);

    assign present_clear = path_reset || !(path_run && (slice_present || present_waits));

    // fdi_pl_stallreq at the pin stops a new flit through one gate on each input of the present select: on
    // the taken value at a flit boundary, and on the held value when no beat is offered there. The boundaries
    // come from the slice's own flag, so that each slice keeps its own stall gates.
    logic slice_flit_boundary;
    logic slice_idle_boundary;
    logic present_stop;
    logic present_clear_stop;

    assign slice_flit_boundary = (sent_beats + 2'(slice_present) == 2'd0);

    assign slice_idle_boundary = (sent_beats == 2'd0) && !slice_present;

    pfb_late_select u_stall_taken_select (
      .late(fdi_pl_stallreq),
      .taken(slice_flit_boundary),
      .held(!present_taken),
      .next(present_stop)
    );

    pfb_late_select u_stall_held_select (
      .late(fdi_pl_stallreq),
      .taken(slice_idle_boundary),
      .held(present_clear),
      .next(present_clear_stop)
    );

    pfb_late_select u_empty_select (
      .late(fdi_pl_trdy),
      .taken(empty_taken),
      .held(empty_held),
      .next(empty_next)
    );

    pfb_late_select #(
      .INVERT(1'b1)
    ) u_present_select (
      .late(fdi_pl_trdy),
      .taken(present_stop),
      .held(present_clear_stop),
      .next(slice_present_next)
    );

    (* keep *)
    always_ff @(posedge path_clk) begin
      slice_empty <= empty_next;
      slice_present <= slice_present_next;
    end

    assign load = (slice_empty || (slice_present && fdi_pl_trdy)) && beat_ready;

    assign slice_load[s] = load;

    always_ff @(posedge out_clk) begin
      if (load) begin
        fdi_lp_data[32 * s +: 32] <= out_data_next[32 * s +: 32];
      end
    end
  end

  // flit position on the link and the stall boundary
  assign sent_beats_next = sent_beats + 2'(transfer);

  // both outcomes of fdi_pl_trdy, from flops and the packer
  assign path_run = active && !error_hold;

  assign present_taken = path_run && (beat_ready || (out_valid && !present))
                         && !(stall_request && flit_boundary);

  assign present_waits = (out_valid || beat_ready) && !(stall_request && (sent_beats == 2'd0));

  assign present_held = path_run && (present || present_waits);

  // The registered request stops a flit from the second cycle on, and the pin in the first, where it has the
  // same budget as fdi_pl_trdy. At a flit boundary it clears the taken value, and with no beat offered the held
  // one as well, so an offered beat 3 stays offered.
  assign flit_boundary = (sent_beats + 2'(present) == 2'd0);

  assign idle_boundary = (sent_beats == 2'd0) && !present;

  // present loads through selects of its own, like the slice flags, with the reset folded into the held value
  logic offer_clear;
  logic offer_stop;
  logic offer_clear_stop;

  assign offer_clear = path_reset || !present_held;

  pfb_late_select u_offer_stall_taken (
    .late(fdi_pl_stallreq),
    .taken(flit_boundary),
    .held(!present_taken),
    .next(offer_stop)
  );

  pfb_late_select u_offer_stall_held (
    .late(fdi_pl_stallreq),
    .taken(idle_boundary),
    .held(offer_clear),
    .next(offer_clear_stop)
  );

  pfb_late_select #(
    .INVERT(1'b1)
  ) u_offer_select (
    .late(fdi_pl_trdy),
    .taken(offer_stop),
    .held(offer_clear_stop),
    .next(present_next)
  );

  always_ff @(posedge path_clk) begin
    present <= present_next;
  end

  always_ff @(posedge path_clk) begin
    if (!rst_core_n || flush) begin
      sent_beats <= 2'd0;
    end else begin
      sent_beats <= sent_beats_next;
    end
  end

  assign fdi_lp_valid = present && east_open;

  assign fdi_lp_irdy = fdi_lp_valid;

  // link state, registered at the pins
  assign active = (state == STATE_ACTIVE);

  assign entry = state_seen && active && !active_before;

  // data kept through a stall is dropped too once the link goes down
  assign link_down = (state == STATE_RESET) || (state == STATE_LINK_ERROR) || (state == STATE_DISABLED);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= STATE_RESET;
      state_seen <= 1'b0;
      active_before <= 1'b0;
      link_down_before <= 1'b1;
      stall_request <= 1'b0;
    end else begin
      state <= fdi_pl_state_sts;
      state_seen <= 1'b1;
      active_before <= state_seen && active;
      link_down_before <= link_down;
      stall_request <= fdi_pl_stallreq;
    end
  end

  // link losses
  assign link_loss = state_seen && link_down;

  assign left_unacked = state_seen && active_before && !active && !stall_ack;

  // a core reset, or Active left without the acknowledge, leaves the adapter's flit and credit counts stale, so
  // fdi_lp_linkerror is held until the link has been through Reset, LinkError or Disabled, and returns count
  // only from a reload to the next loss
  assign flush_next = left_unacked || (link_loss && !link_down_before);

  assign link_enter_next = entry && !error_hold && !credits_kept;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      error_hold <= 1'b1;
      credits_kept <= 1'b0;
      stall_ack <= 1'b0;
      flush <= 1'b0;
      link_enter <= 1'b0;
      link_sending <= 1'b0;
    end else begin
      error_hold <= (error_hold || left_unacked) && !link_loss;
      credits_kept <= (credits_kept || link_enter) && !link_loss && !left_unacked;
      stall_ack <= stall_request && (sent_beats == 2'd0) && !present;
      flush <= flush_next;
      link_enter <= link_enter_next;
      link_sending <= active && !error_hold && credits_kept && !stall_ack && !entry && !link_enter;
    end
  end

  assign fdi_lp_stallack = stall_ack;

  assign fdi_lp_linkerror = error_hold || !east_open;

  // picked TLPs not yet sent, dropped on a flush
  assign outstanding_sum = outstanding + 8'(grant_valid) - 8'(ev_tlp_out);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      outstanding <= 8'd0;
      ev_drop <= 8'd0;
      ev_tlp_out <= 3'd0;
      ev_flit <= 1'b0;
    end else begin
      outstanding <= flush ? 8'd0 : outstanding_sum;
      ev_drop <= flush ? outstanding_sum : 8'd0;
      ev_tlp_out <= transfer ? out_ends : 3'd0;
      ev_flit <= transfer && (sent_beats == 2'd3);
    end
  end

  // report to the read engine's count of free places
  assign short_next = pack_chunk && !pack_valid;

  assign extra_next = 2'(pack_valid) + 2'(pack_second) - 2'(pack_chunk && pack_valid);

  logic hungry_next;

  assign hungry_next = (fifo_count_next == '0) && !skid_valid_next;

  always_ff @(posedge path_clk) begin
    if (!rst_core_n || flush) begin
      out_hungry <= 1'b1;
      out_taken <= 1'b0;
      out_short <= 1'b0;
      out_extra <= 2'd0;
    end else begin
      out_hungry <= hungry_next;
      out_taken <= transfer;
      out_short <= short_next;
      out_extra <= extra_next;
    end
  end

  assign out_empty = pack_empty && fifo_empty && !skid_valid && !out_valid;

  // open flag
  always_ff @(posedge clk) begin
    path_open <= !rst_next_n || !rst_core_n || flush_next || flush || stream_valid || upstream || skid_valid
                 || out_valid || present || !fifo_empty || !out_hungry || out_taken || out_short || (out_extra != 2'd0);
  end

  // gate checks
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an empty skid's load counts only with a push
  assign would_load = !rst_core_n || flush || push_from_fifo || write_first || write_second || |fifo_open
                      || (fifo_open_next != fifo_open) || (skid_valid_next != skid_valid) || (push && !out_free)
                      || (out_valid_next != out_valid) || out_open || (out_open_next != out_open)
                      || (present_next != present) || transfer || (hungry_next != out_hungry)
                      || (transfer != out_taken) || (short_next != out_short) || (extra_next != out_extra);

  path_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !path_open));

  // second-level gates
  logic [FIFO_DEPTH-1:0] fifo_write;
  logic out_load;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo_write
    assign fifo_write[i] = (write_first && (write_pointer == POINTER_BITS'(i)))
                           || (write_second && (write_pointer + POINTER_BITS'(1) == POINTER_BITS'(i)));
  end

  assign out_load = (out_free && beat_ready) || |slice_load;

  fifo_entry_open: assert property (@(posedge clk) disable iff (!reset_seen || !rst_core_n || flush)
                                    (fifo_write & ~(fifo_load & {FIFO_DEPTH{path_open}})) == '0);

  // the read engine's count keeps every beat the packer delivers within the FIFO
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || !rst_core_n || flush)
                                     fifo_count_next <= COUNT_BITS'(FIFO_DEPTH));

  out_clock_open: assert property (@(posedge clk) disable iff (!reset_seen || !rst_core_n || flush)
                                   !(out_load && !(out_open && path_open)));

endmodule
