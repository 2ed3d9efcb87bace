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
  output logic shape_eop
);

  logic is_completion;
  logic rewrite_header;
  logic later_piece;
  logic [9:0] first_length;
  logic [9:0] new_length;
  logic [11:0] byte_count;
  logic [6:0] lower_address;
  logic [6:0] boundary_offset;
  logic [11:0] bytes_before;
  logic [11:0] new_byte_count;
  logic [6:0] new_lower_address;
  logic [511:0] data_next;

  // only the start beat of a split piece or merged pair is touched
  assign is_completion = (stream.queue == 3'(Q_CPL0)) || (stream.queue == 3'(Q_CPL1));

  assign later_piece = !stream.first_piece;

  assign rewrite_header = stream.sop && is_completion && (later_piece || !stream.last_piece || stream.merged);

  // length of a first piece or merged pair
  assign first_length = stream.count_dw[9:0] - 10'(stream.hdr_dw) + (stream.merged ? stream.merge_len_dw[9:0] : 10'd0);

  assign new_length = later_piece ? stream.count_dw[9:0] : first_length;

  // later piece k starts k*MPS - (LA mod RCB) bytes into the completion
  assign byte_count = stream.data[43:32];

  assign lower_address = stream.data[70:64];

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
    data_next = stream.data;
    if (rewrite_header) begin
      data_next[9:0] = new_length;
      if (later_piece) begin
        data_next[43:32] = new_byte_count;
        data_next[70:64] = new_lower_address;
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

  assign would_load = !rst_sync_n || stream.valid || shape_valid;

  shape_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !shape_open));

endmodule
