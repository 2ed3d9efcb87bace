module pfb_cpl_shape
  import pfb_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_next_n,
  input  logic scan_en,
  input  logic stream_coming,
  input  stream_t stream,
  input  logic flush,
  input  logic [1:0] cfg_mps,
  input  logic cfg_rcb,
  output logic shape_valid,
  output logic [511:0] shape_data,
  output logic [3:0] shape_first_dw,
  output logic [3:0] shape_last_dw,
  output logic shape_eop,
  output logic shape_emit,
  output logic shape_pair,
  output logic [1:0] shape_high_source,
  output logic shape_low_source,
  output logic shape_splice,
  output logic [3:0] shape_splice_lane
);

  logic is_completion;
  logic rewrite_header;
  logic [9:0] first_length;
  logic [11:0] byte_count;
  logic [6:0] lower_address;
  logic [6:0] boundary_offset;
  logic [11:0] bytes_before;
  logic [11:0] new_byte_count;
  logic [6:0] new_lower_address;
  logic [511:0] data_next;

  // the start beat of a first piece or merged pair gets its length
  assign is_completion = (stream.queue == 3'(Q_CPL0)) || (stream.queue == 3'(Q_CPL1));

  assign rewrite_header = stream.sop && is_completion && stream.first_piece && (!stream.last_piece || stream.merged);

  assign first_length = stream.count_dw[9:0] - 10'(stream.hdr_dw) + (stream.merged ? stream.merge_len_dw[9:0] : 10'd0);

  // header of each completion queue's split completion, kept for its later pieces
  logic [1:0][255:0] header_store;
  logic [1:0] header_load;
  logic [255:0] header_kept;
  logic [255:0] header_piece;

  assign header_load[0] = stream.capture && (stream.queue == 3'(Q_CPL0));
  assign header_load[1] = stream.capture && (stream.queue == 3'(Q_CPL1));

  assign header_kept = (stream.queue == 3'(Q_CPL1)) ? header_store[1] : header_store[0];

  // later piece k starts k*MPS - (LA mod RCB) bytes into the completion
  assign byte_count = header_kept[43:32];

  assign lower_address = header_kept[70:64];

  assign boundary_offset = cfg_rcb ? lower_address : {1'b0, lower_address[5:0]};

  always_comb begin
    case (cfg_mps)
      2'd0: bytes_before = {stream.piece[4:0], 7'd0};
      2'd1: bytes_before = {stream.piece[3:0], 8'd0};
      default: bytes_before = {stream.piece[2:0], 9'd0};
    endcase
  end

  assign new_byte_count = byte_count + 12'(boundary_offset) - bytes_before;

  assign new_lower_address = cfg_rcb ? 7'd0 : {lower_address[6], 6'd0};

  always_comb begin
    header_piece = header_kept;
    header_piece[9:0] = stream.count_dw[9:0];
    header_piece[43:32] = new_byte_count;
    header_piece[70:64] = new_lower_address;
  end

  // A later piece's header is turned so that its last DW sits in the lane below the payload's first, and it
  // fills the lanes below the payload of the piece's first beat, or the whole header beat ahead of it. A
  // merged pair's C1 of one short beat, still in the shape register, goes below C2's payload the same way.
  logic [3:0] header_turn;
  logic [255:0] header_source;
  logic [15:0][31:0] header_lanes;

  assign header_turn = stream.split_lane - stream.hdr_dw;

  assign header_source = stream.pair_overlay ? shape_data[255:0] : header_piece;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      header_lanes[i] = '0;
      for (int k = 0; k < 8; k++) begin
        if (header_turn == 4'(i - k)) begin
          header_lanes[i] = header_lanes[i] | header_source[32*k +: 32];
        end
      end
    end
  end

  always_comb begin
    data_next = stream.data;
    if (rewrite_header) begin
      data_next[9:0] = first_length;
    end
    for (int i = 0; i < 16; i++) begin
      if (stream.copy || ((stream.overlay || stream.pair_overlay) && (4'(i) < stream.split_lane))) begin
        data_next[32*i +: 32] = header_lanes[i];
      end
    end
  end

  // shape clock
  logic shape_open;
  logic shape_clk;

  always_ff @(posedge clk) begin
    shape_open <= !rst_next_n || !rst_sync_n || stream_coming || stream.valid;
  end

  pfb_clock_gate u_shape_gate (
    .clk(clk),
    .enable(shape_open),
    .scan_en(scan_en),
    .gated_clk(shape_clk)
  );

  // shape register
  always_ff @(posedge shape_clk) begin
    if (!rst_sync_n) begin
      shape_valid <= 1'b0;
    end else begin
      shape_valid <= stream.valid && !flush;
    end
  end

  always_ff @(posedge shape_clk) begin
    if (stream.valid) begin
      shape_data <= data_next;
      shape_first_dw <= stream.first_dw;
      shape_last_dw <= stream.last_dw;
      shape_eop <= stream.eop;
      shape_emit <= stream.emit;
      shape_pair <= stream.merged;
      shape_high_source <= stream.high_source;
      shape_low_source <= stream.low_source;
      shape_splice <= stream.splice;
      shape_splice_lane <= stream.split_lane;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_header
    logic header_clk;

    pfb_clock_gate u_header_gate (
      .clk(shape_clk),
      .enable(header_load[h]),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_store[h] <= stream.data[255:0];
    end
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_sync_n || stream.valid || shape_valid || stream.capture;

  shape_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !shape_open));

endmodule
