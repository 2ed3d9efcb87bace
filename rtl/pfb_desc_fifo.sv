module pfb_desc_fifo
  import pfb_pkg::*;
#(
  parameter int DESC_DEPTH = 8,
  parameter int QUEUE = 0
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_next_n,
  input  logic scan_en,

  input  logic write_coming,
  input  logic push,
  input  desc_t push_desc,
  input  logic grant_pop,
  input  logic grant_pop_two,
  input  logic posted_grant,
  input  logic [7:0] head_ptr,
  input  logic [7:0] write_ptr,
  input  logic [1:0] cfg_mps,

  output logic head_valid,
  output logic head_ready,
  output desc_t head,
  output logic next_valid,
  output logic next_ready,
  output desc_t next,
  output logic after_merge,
  output logic [9:0] head_first_need,
  output logic [9:0] head_mid_need,
  output logic [9:0] head_last_need,
  output logic [9:0] head_merged_need,
  output logic [9:0] next_first_need,
  output logic [9:0] head_first_need_reserving,
  output logic [9:0] next_first_need_reserving,
  output logic [7:0] head_seq_next,
  output logic [7:0] next_seq_next,
  output logic [DESC_DEPTH-1:0] entry_valid,
  output logic [DESC_DEPTH-1:0][15:0] entry_src
);

  localparam int KIND = QUEUE % 3;

  desc_t entry [DESC_DEPTH];
  logic [4:0] wait_count [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] valid;
  logic [DESC_DEPTH-1:0] ready;

  // pops and the posted countdown, from flops of their own in the scheduler
  logic pop;
  logic pop_two;

  // only completions merge
  assign pop = grant_pop;
  assign pop_two = (KIND == 2) & grant_pop_two;

  // entries after the pops, and the slot a push lands in
  logic [DESC_DEPTH-1:0] kept;
  logic [DESC_DEPTH-1:0] slot;
  desc_t kept_entry [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] kept_ready;

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_shift
    localparam int ONE = (i + 1 < DESC_DEPTH) ? i + 1 : i;
    localparam int TWO = (i + 2 < DESC_DEPTH) ? i + 2 : i;

    logic has_one;
    logic has_two;

    assign has_one = (i + 1 < DESC_DEPTH) & valid[ONE];
    assign has_two = (i + 2 < DESC_DEPTH) & valid[TWO];

    always_comb begin
      if (pop_two) begin
        kept[i] = has_two;
        kept_entry[i] = entry[TWO];
        kept_ready[i] = ready[TWO];
      end else if (pop) begin
        kept[i] = has_one;
        kept_entry[i] = entry[ONE];
        kept_ready[i] = ready[ONE];
      end else begin
        kept[i] = valid[i];
        kept_entry[i] = entry[i];
        kept_ready[i] = ready[i];
      end
    end

    if (i == 0) begin : g_first
      assign slot[i] = push & ~kept[i];
    end else begin : g_rest
      assign slot[i] = push & ~kept[i] & kept[i-1];
    end
  end

  // one-bank queues: a TLP with payload is ready once all its beats are written, or at once when
  // it enters an empty queue, since it then passes through the head data register with its writes
  logic push_ready;
  logic [DESC_DEPTH-1:0] now_ready;

  if (KIND == 1) begin : g_np_ready
    logic [6:0] have;
    logic [DESC_DEPTH-1:0] written_all;
    logic push_written;
    logic [6:0] push_need;

    logic unused_ptr;

    assign unused_ptr = head_ptr[7] ^ write_ptr[7];
    assign have = write_ptr[6:0] - head_ptr[6:0];

    for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
      logic [6:0] need;

      assign need = 7'(entry[i].addr[5:0] - head_ptr[5:0]) + entry[i].beats;
      assign written_all[i] = (have >= need) | (entry[i].len_dw == '0);
    end

    always_comb begin
      now_ready = kept_ready;
      for (int i = 0; i < DESC_DEPTH; i++) begin
        if (pop_two) begin
          if (i + 2 < DESC_DEPTH) begin
            now_ready[i] = kept_ready[i] | written_all[i+2];
          end
        end else if (pop) begin
          if (i + 1 < DESC_DEPTH) begin
            now_ready[i] = kept_ready[i] | written_all[i+1];
          end
        end else begin
          now_ready[i] = kept_ready[i] | written_all[i];
        end
      end
    end

    assign push_need = 7'(push_desc.addr[5:0] - head_ptr[5:0]) + push_desc.beats;
    assign push_written = (have >= push_need) | (push_desc.len_dw == '0);
    assign push_ready = push_written | ((write_ptr[6:0] == head_ptr[6:0]) & ~kept[0]);
  end else begin : g_other_ready
    logic [15:0] unused_ptr;

    assign unused_ptr = {head_ptr, write_ptr};
    assign now_ready = kept_ready;
    assign push_ready = 1'b1;
  end

  // FIFO clock
  logic fifo_open;
  logic fifo_clk;

  pfb_clock_gate u_fifo_gate (
    .clk(clk),
    .enable(fifo_open),
    .scan_en(scan_en),
    .gated_clk(fifo_clk)
  );

  // control state
  always_ff @(posedge fifo_clk) begin
    if (!rst_sync_n) begin
      valid <= '0;
      ready <= '0;
    end else begin
      valid <= kept | slot;
      ready <= (kept & now_ready) | (slot & {DESC_DEPTH{push_ready}});
    end
  end

  // entries, each behind its own gate
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry_store
    logic entry_clk;

    pfb_clock_gate u_gate (
      .clk(fifo_clk),
      .enable(pop | slot[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    desc_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= kept[i] ? kept_entry[i] : push_desc;
    end

    assign entry[i] = stored;
  end

  // count of older posted TLPs, saturating
  if (KIND != 0) begin : g_wait
    logic count_down;

    assign count_down = posted_grant;

    for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
      localparam int ONE = (i + 1 < DESC_DEPTH) ? i + 1 : i;
      localparam int TWO = (i + 2 < DESC_DEPTH) ? i + 2 : i;

      logic [4:0] source;

      always_comb begin
        if (!kept[i]) begin
          source = push_desc.p_wait;
        end else if (pop_two) begin
          source = wait_count[TWO];
        end else if (pop) begin
          source = wait_count[ONE];
        end else begin
          source = wait_count[i];
        end
      end

      always_ff @(posedge fifo_clk) begin
        if (!rst_sync_n) begin
          wait_count[i] <= '0;
        end else if (kept[i] | slot[i]) begin
          wait_count[i] <= (count_down && source != '0) ? source - 5'd1 : source;
        end
      end
    end
  end else begin : g_no_wait
    logic unused_posted_grant;

    assign unused_posted_grant = posted_grant;

    for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
      assign wait_count[i] = '0;
    end
  end

  // outputs from flops
  always_comb begin
    head = entry[0];
    head.p_wait = wait_count[0];
    next = entry[1];
    next.p_wait = wait_count[1];
  end

  // sequence numbers of head and next after this cycle, for the scheduler's age compares
  assign head_seq_next = (pop | slot[0]) ? (kept[0] ? kept_entry[0].seq : push_desc.seq) : entry[0].seq;
  assign next_seq_next = (pop | slot[1]) ? (kept[1] ? kept_entry[1].seq : push_desc.seq) : entry[1].seq;

  assign head_valid = valid[0];
  assign head_ready = ready[0];
  assign next_valid = valid[1];
  assign next_ready = ready[1];

  if (KIND == 2) begin : g_merge
    assign after_merge = valid[2] & entry[2].merge;
  end else begin : g_no_merge
    assign after_merge = 1'b0;
  end

  // data credit needs of head and next with the pool reserve of the class added, registered beside the
  // entries so that the scheduler compares them with the available credits directly
  if (KIND == 0) begin : g_need_plain
    logic [1:0] unused_mps;

    assign unused_mps = cfg_mps;
    assign head_first_need = {1'b0, entry[0].need_first};
    assign head_mid_need = '0;
    assign head_last_need = '0;
    assign head_merged_need = '0;
    assign next_first_need = {1'b0, entry[1].need_first};
    assign head_first_need_reserving = '0;
    assign next_first_need_reserving = '0;
  end else begin : g_need_reserved
    logic [9:0] posted_reserve;
    logic [9:0] reserve;
    /* verilator lint_off UNUSEDSIGNAL */
    desc_t head_coming;
    desc_t next_coming;
    /* verilator lint_on UNUSEDSIGNAL */

    // one full-size posted TLP, plus one completion piece ahead of a non-posted request
    always_comb begin
      case (cfg_mps)
        2'd0: posted_reserve = 10'd8;
        2'd1: posted_reserve = 10'd16;
        default: posted_reserve = 10'd32;
      endcase
      reserve = (KIND == 1) ? posted_reserve << 1 : posted_reserve;
    end

    function automatic logic [9:0] reserved(input logic [9:0] need, input logic [9:0] amount);
      return (need == '0) ? '0 : need + amount;
    endfunction

    assign head_coming = kept[0] ? kept_entry[0] : push_desc;
    assign next_coming = kept[1] ? kept_entry[1] : push_desc;

    always_ff @(posedge fifo_clk) begin
      if (pop | slot[0] | slot[1]) begin
        head_first_need <= reserved({1'b0, head_coming.need_first}, reserve);
        next_first_need <= reserved({1'b0, next_coming.need_first}, reserve);
      end
    end

    // a non-posted head that holds the pool reservation keeps only the posted reserve
    if (KIND == 1) begin : g_reserving
      always_ff @(posedge fifo_clk) begin
        if (pop | slot[0] | slot[1]) begin
          head_first_need_reserving <= reserved({1'b0, head_coming.need_first}, posted_reserve);
          next_first_need_reserving <= reserved({1'b0, next_coming.need_first}, posted_reserve);
        end
      end
    end else begin : g_not_reserving
      assign head_first_need_reserving = '0;
      assign next_first_need_reserving = '0;
    end

    if (KIND == 2) begin : g_pieces
      always_ff @(posedge fifo_clk) begin
        if (pop | slot[0] | slot[1]) begin
          head_mid_need <= reserved({4'd0, head_coming.need_mid}, reserve);
          head_last_need <= reserved({4'd0, head_coming.need_last}, reserve);
          head_merged_need <= reserved({1'b0, head_coming.need_first} + {4'd0, next_coming.merge_incr}, reserve);
        end
      end
    end else begin : g_no_pieces
      assign head_mid_need = '0;
      assign head_last_need = '0;
      assign head_merged_need = '0;
    end
  end

  assign entry_valid = valid;

  // open flag
  always_ff @(posedge clk) begin
    fifo_open <= !rst_next_n || !rst_sync_n || write_coming || |valid;
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_sync_n || pop || |slot || ((KIND != 0) && |kept) || ((kept | slot) != valid)
                      || (((kept & now_ready) | (slot & {DESC_DEPTH{push_ready}})) != ready);

  fifo_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !fifo_open));

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_src
    assign entry_src[i] = entry[i].src_id;
  end

endmodule
