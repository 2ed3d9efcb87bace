module pfb_packer
  import pfb_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_next_n,
  input  logic scan_en,
  input  logic flush,
  input  logic flush_next,
  input  logic stream_valid,
  input  logic shape_valid,
  input  logic [511:0] shape_data,
  input  logic [3:0] shape_first_dw,
  input  logic [3:0] shape_last_dw,
  input  logic shape_eop,
  input  logic shape_emit,
  input  logic shape_pair,
  input  logic [1:0] shape_high_source,
  input  logic shape_low_source,
  input  logic shape_splice,
  input  logic [3:0] shape_splice_lane,
  input  logic out_hungry,
  output logic pack_valid,
  output logic [511:0] pack_data,
  output logic [2:0] pack_ends,
  output logic pack_second,
  output logic [511:0] pack_second_data,
  output logic [2:0] pack_second_ends,
  output logic pack_empty,
  output logic pack_busy,
  output logic pack_chunk
);

  localparam int LAST_BEAT_DW = 11;

  logic [15:0][31:0] shape_dw;
  logic [15:0][31:0] aligned_next;
  logic [4:0] count_next;
  logic [15:0] count_lanes_next;

  logic align_valid;
  logic [15:0][31:0] align_dw;
  logic [4:0] align_count;
  logic [15:0] align_lanes;
  logic align_eop;

  logic [1:0] beat;
  logic [3:0] fill;
  logic [15:0] fill_select;
  logic [15:0] residue_lanes;
  logic [15:0][31:0] residue;
  logic [2:0] residue_ends;
  logic at_boundary;
  logic start_boundary;

  logic [4:0] chunk_count;
  logic [15:0] chunk_lanes;
  logic [15:0] below_fill;
  logic [15:0] chunk_turned;
  logic [15:0] below_total;
  logic [15:0] above_beat;
  logic beyond_capacity;
  logic moved_fills_beat;
  logic [15:0] keep;
  logic [4:0] total;
  logic [4:0] capacity;
  logic [15:0][31:0] rotated;
  logic [15:0][31:0] merged;
  logic [15:0][31:0] wrapped;
  logic boundary_after;
  logic chunk_end;
  logic complete_first;
  logic complete_second;
  logic nop_fill;
  logic [3:0] boundary;
  logic boundary_valid;
  logic [15:0][31:0] carried;
  logic [15:0][31:0] carried_wrapped;
  logic [4:0] moved;
  logic carry;
  logic carry_second;
  logic [3:0] spill;
  logic [15:0][31:0] residue_next;
  logic [1:0] beat_next;
  logic [3:0] fill_next;
  logic [2:0] residue_ends_next;
  logic start_boundary_next;

  // align stage: move the chunk's first valid DW to DW 0
  assign shape_dw = shape_data;

  // a merged pair's beats before, for the chunks that join two of them
  logic [15:0][31:0] pair_before;
  logic [15:8][31:0] pair_earlier;
  logic [15:0][31:0] source_dw;
  logic [15:0][31:0] rotated_source;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (4'(j) >= shape_first_dw) begin
        source_dw[j] = (shape_high_source == SOURCE_BEAT) ? shape_dw[j] : pair_before[j];
        if ((j >= 8) && (shape_high_source == SOURCE_EARLIER)) begin
          source_dw[j] = pair_earlier[j];
        end
      end else begin
        source_dw[j] = shape_low_source ? pair_before[j] : shape_dw[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated_source[i] = source_dw[4'(i) + shape_first_dw];
    end
  end

  // the splice keeps the beat's own lanes in place after the rotate
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      aligned_next[i] = (shape_splice && (4'(i) >= shape_splice_lane)) ? shape_dw[i] : rotated_source[i];
    end
  end

  // the chunk's lanes wrap at lane 15, so a whole beat cut at lane k runs from k to k - 1
  assign count_next = 5'(4'(shape_last_dw - shape_first_dw)) + 5'd1;

  // chunk length as a thermometer, one bit per DW lane
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      count_lanes_next[j] = 5'(j) < count_next;
    end
  end

  // packer clock
  logic pack_open;
  logic pack_clk;

  pfb_clock_gate u_pack_gate (
    .clk(clk),
    .enable(pack_open),
    .scan_en(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_sync_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= shape_valid && shape_emit && !flush;
    end
  end

  logic pair_clk;

  pfb_clock_gate u_pair_gate (
    .clk(pack_clk),
    .enable(shape_valid && shape_pair),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_before <= shape_dw;
    pair_earlier <= pair_before[15:8];
  end

  always_ff @(posedge pack_clk) begin
    if (shape_valid) begin
      align_dw <= aligned_next;
      align_count <= count_next;
      align_lanes <= count_lanes_next;
      align_eop <= shape_eop;
    end
  end

  // merge stage: place the chunk after the fill of the current beat
  assign chunk_count = align_valid ? align_count : 5'd0;

  assign chunk_end = align_valid && align_eop;

  assign total = 5'(fill) + chunk_count;

  // lanes below fill + chunk_count, and past the beat (bit i of above_beat is total > 16 + i), taken from
  // the turned thermometer so that the beat decisions and the output masks wait for no adder
  assign chunk_lanes = align_valid ? align_lanes : 16'd0;

  // lanes turned up by the fill in four 2-way steps, lane i taking lane i - fill
  function automatic logic [15:0] turn_lanes(input logic [15:0] lanes, input logic [3:0] amount);
    logic [15:0] stage;
    logic [15:0] shifted;
    stage = lanes;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        shifted[i] = amount[k] ? stage[(i + 16 - (1 << k)) % 16] : stage[i];
      end
      stage = shifted;
    end
    return stage;
  endfunction

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below_fill[i] = 4'(i) < fill;
    end
  end

  assign chunk_turned = turn_lanes(chunk_lanes, fill);

  assign below_total = below_fill | chunk_turned;
  assign above_beat = below_fill & chunk_turned;

  assign capacity = (beat == 2'd3) ? 5'(LAST_BEAT_DW) : 5'd16;

  // data lanes turned by the fill as an and-or over a registered one-hot select, lane i taking lane i - fill,
  // and merged under a registered lane mask, so that no decode of the fill sits in the data path
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated[i] = '0;
      for (int j = 0; j < 16; j++) begin
        rotated[i] = rotated[i] | (align_dw[(i + 16 - j) % 16] & {32{fill_select[j]}});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged[i] = residue_lanes[i] ? residue[i] : rotated[i];
    end
  end

  // DWs past the end of beat 3 continue at DW 0 of the next flit
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      wrapped[i] = rotated[(i + LAST_BEAT_DW) % 16];
    end
  end

  assign boundary_after = align_valid ? align_eop : at_boundary;

  assign complete_first = (beat == 2'd3) ? below_total[LAST_BEAT_DW - 1] : below_total[15];

  assign complete_second = (beat == 2'd2) && above_beat[LAST_BEAT_DW - 1];

  assign beyond_capacity = (beat == 2'd3) ? below_total[LAST_BEAT_DW] : above_beat[0];

  // an incomplete beat is closed with NOPs only at a TLP boundary and only when the output waits for it
  assign nop_fill = !complete_first && out_hungry && boundary_after && (below_total[0] || (beat != 2'd0));

  // last tlp boundary ahead of the chunk: the end of the residue, or the start of the beat
  assign boundary = at_boundary ? fill : 4'd0;

  assign boundary_valid = at_boundary || start_boundary;

  assign carried = at_boundary ? align_dw : merged;

  // at most 4 moved DWs are left over after beat 3
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      carried_wrapped[i] = (i < 16 - LAST_BEAT_DW) ? carried[(i + LAST_BEAT_DW) % 16] : carried[i];
    end
  end

  assign moved = total - 5'(boundary);

  // a tlp started after the boundary that cannot complete the beat moves to the next beat, and this beat
  // leaves NOP-filled from the boundary; a start behind residue DWs moves at once, even with the output
  // busy, so the residue never has to be shifted
  assign carry = !complete_first && !boundary_after && boundary_valid && ((boundary != 4'd0) || (beat != 2'd0))
                 && (out_hungry || (at_boundary && (fill != 4'd0)));

  // moved is the chunk alone after a boundary at the fill, else the total
  assign moved_fills_beat = at_boundary ? chunk_lanes[LAST_BEAT_DW - 1] : below_total[LAST_BEAT_DW - 1];

  assign carry_second = carry && (beat == 2'd2) && moved_fills_beat;

  // lanes sent: the whole beat when it completes, up to the boundary on a carry, else what is there
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (complete_first) begin
        keep[i] = (beat != 2'd3) || (i < LAST_BEAT_DW);
      end else if (carry) begin
        keep[i] = at_boundary && (4'(i) < fill);
      end else begin
        keep[i] = below_total[i];
      end
    end
  end

  assign spill = 4'(total - capacity);

  // beats to the output path
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pack_data[32*i +: 32] = keep[i] ? merged[i] : 32'd0;
      pack_second_data[32*i +: 32] = (i < LAST_BEAT_DW) ? (carry_second ? carried[i] : rotated[i]) : 32'd0;
    end
  end

  assign pack_valid = complete_first || nop_fill || carry;

  assign pack_second = complete_second || carry_second;

  assign pack_ends = residue_ends + 3'((chunk_end && !beyond_capacity) ? 1 : 0);

  assign pack_second_ends = 3'((chunk_end && above_beat[0] && !above_beat[LAST_BEAT_DW]) ? 1 : 0);

  // residue and position for the next cycle
  always_comb begin
    start_boundary_next = 1'b0;
    if (complete_second) begin
      residue_next = wrapped;
      beat_next = 2'd0;
      fill_next = 4'(total - 5'(16 + LAST_BEAT_DW));
      residue_ends_next = 3'(chunk_end && above_beat[LAST_BEAT_DW] ? 1 : 0);
    end else if (complete_first) begin
      residue_next = (beat == 2'd3) ? wrapped : rotated;
      beat_next = beat + 2'd1;
      fill_next = spill;
      residue_ends_next = 3'(chunk_end && beyond_capacity ? 1 : 0);
    end else if (nop_fill) begin
      residue_next = merged;
      beat_next = beat + 2'd1;
      fill_next = 4'd0;
      residue_ends_next = 3'd0;
    end else if (carry_second) begin
      residue_next = carried_wrapped;
      beat_next = 2'd0;
      fill_next = 4'(moved - 5'(LAST_BEAT_DW));
      residue_ends_next = 3'd0;
    end else if (carry) begin
      residue_next = carried;
      beat_next = beat + 2'd1;
      fill_next = 4'(moved);
      residue_ends_next = 3'd0;
      start_boundary_next = 1'b1;
    end else begin
      residue_next = merged;
      beat_next = beat;
      fill_next = total[3:0];
      residue_ends_next = residue_ends + 3'(chunk_end ? 1 : 0);
      start_boundary_next = boundary_valid && (boundary == 4'd0);
    end
  end

  // the fill decoded for the data lanes, apart from the beat decisions
  always_ff @(posedge pack_clk) begin
    if (!rst_sync_n || flush) begin
      fill_select <= 16'd1;
      residue_lanes <= 16'd0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        fill_select[j] <= int'(fill_next) == j;
        residue_lanes[j] <= j < int'(fill_next);
      end
    end
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_sync_n || flush) begin
      beat <= 2'd0;
      fill <= 4'd0;
      residue_ends <= 3'd0;
      at_boundary <= 1'b1;
      start_boundary <= 1'b0;
    end else begin
      beat <= beat_next;
      fill <= fill_next;
      residue_ends <= residue_ends_next;
      at_boundary <= boundary_after;
      start_boundary <= start_boundary_next;
    end
  end

  // a carry into beat 3 can move the residue without a new chunk
  always_ff @(posedge pack_clk) begin
    if (align_valid || (fill != 4'd0)) begin
      residue <= residue_next;
    end
  end

  assign pack_empty = !shape_valid && !align_valid && (fill == 4'd0);

  // beats still to leave
  assign pack_busy = align_valid || (fill != 4'd0) || (beat != 2'd0);

  assign pack_chunk = align_valid;

  // open flag
  always_ff @(posedge clk) begin
    pack_open <= !rst_next_n || !rst_sync_n || flush_next || flush || stream_valid || shape_valid || pack_busy;
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_sync_n || flush || shape_valid || align_valid || (fill != 4'd0) || (beat_next != beat)
                      || (fill_next != fill) || (residue_ends_next != residue_ends) || (boundary_after != at_boundary)
                      || (start_boundary_next != start_boundary);

  pack_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !pack_open));

endmodule
