module pfb_regs (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_next_n,
  input  logic scan_en,
  input  logic arst_sync_n,
  input  logic reg_wr_toggle,
  input  logic [11:0] reg_wr_addr,
  input  logic [31:0] reg_wr_data,
  input  logic [3:0] reg_wr_strb,
  input  logic reg_rd_toggle,
  input  logic [11:0] reg_rd_addr,
  output logic [31:0] reg_rd_data,
  output logic [1:0] cfg_mps,
  output logic cfg_rcb,
  output logic cfg_merge_en,
  output logic [7:0] cfg_tc_vc_map,
  output logic cfg_pending,
  output logic cfg_apply,
  output logic [15:0] cfg_vc_weight,
  output logic [3:0] cfg_loss_limit,
  output logic [23:0] cfg_crd_limit_hdr0,
  output logic [11:0] cfg_crd_limit_data0,
  output logic [23:0] cfg_crd_limit_hdr1,
  output logic [11:0] cfg_crd_limit_data1,
  input  logic bridge_empty,
  input  logic status_link_sending,
  input  logic status_linkerror,
  input  logic [5:0] queue_not_empty,
  input  logic [23:0] crd_avail_hdr0,
  input  logic [11:0] crd_avail_data0,
  input  logic [23:0] crd_avail_hdr1,
  input  logic [11:0] crd_avail_data1,
  input  logic ev_tlp_in,
  input  logic [2:0] ev_tlp_out,
  input  logic ev_flit,
  input  logic [3:0] ev_error,
  input  logic [7:0] ev_drop
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_TC_VC_MAP = 10'h001;
  localparam logic [9:0] ADDR_VC_WEIGHT = 10'h002;
  localparam logic [9:0] ADDR_LOSS_LIMIT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_ERROR = 10'h005;
  localparam logic [9:0] ADDR_CRD_LIMIT_HDR0 = 10'h008;
  localparam logic [9:0] ADDR_CRD_LIMIT_DATA0 = 10'h009;
  localparam logic [9:0] ADDR_CRD_LIMIT_HDR1 = 10'h00A;
  localparam logic [9:0] ADDR_CRD_LIMIT_DATA1 = 10'h00B;
  localparam logic [9:0] ADDR_CRD_AVAIL_HDR0 = 10'h00C;
  localparam logic [9:0] ADDR_CRD_AVAIL_DATA0 = 10'h00D;
  localparam logic [9:0] ADDR_CRD_AVAIL_HDR1 = 10'h00E;
  localparam logic [9:0] ADDR_CRD_AVAIL_DATA1 = 10'h00F;
  localparam logic [9:0] ADDR_TLP_IN_COUNT = 10'h010;
  localparam logic [9:0] ADDR_TLP_OUT_COUNT = 10'h011;
  localparam logic [9:0] ADDR_FLIT_COUNT = 10'h012;
  localparam logic [9:0] ADDR_ERROR_COUNT = 10'h013;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h014;

  logic write_seen;
  logic read_seen;
  logic [1:0] mps_written;
  logic rcb_written;
  logic merge_written;
  logic [7:0] map_written;
  logic [1:0] mps_applied;
  logic rcb_applied;
  logic merge_applied;
  logic [7:0] map_applied;
  logic pending;
  logic [15:0] vc_weight;
  logic [3:0] loss_limit;
  logic [4:0] error_bits;
  logic [23:0] limit_hdr0;
  logic [11:0] limit_data0;
  logic [23:0] limit_hdr1;
  logic [11:0] limit_data1;
  logic [31:0] tlp_in_count;
  logic [31:0] tlp_out_count;
  logic [31:0] flit_count;
  logic [31:0] error_count;
  logic [31:0] drop_count;

  logic write_event;
  logic read_event;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [23:0] byte_mask;
  logic write_any;
  logic [31:0] ctrl_written;
  logic config_write;
  logic apply;
  logic [2:0] error_increment;
  logic [4:0] error_set;
  logic [31:0] read_value;

  // The gate also opens while a slave toggle differs from its copy, in the same cycle, because the slave
  // announces an access only in the cycle in which it applies, and while the copies wait for their AXI reset.
  logic regs_open;
  logic toggled;
  logic seen_reset;
  logic regs_enable;
  logic regs_clk;

  assign toggled = (reg_wr_toggle != write_seen) || (reg_rd_toggle != read_seen);

  assign seen_reset = !arst_sync_n && (write_seen || read_seen);

  assign regs_enable = regs_open || toggled || seen_reset;

  pfb_clock_gate u_regs_gate (
    .clk(clk),
    .enable(regs_enable),
    .scan_en(scan_en),
    .gated_clk(regs_clk)
  );

  // slave events: one clk cycle per toggle, ignored while the slave is in reset
  assign write_event = (reg_wr_toggle ^ write_seen) && arst_sync_n;

  assign read_event = (reg_rd_toggle ^ read_seen) && arst_sync_n;

  // The copies reset with the slave's toggles, which load 0 at the last aclk edge with arst_sync_n low. A pulse
  // seen by one aclk edge ends that edge with arst_sync_n high again, and copies left at 1 would take the reset
  // toggles for a new access.
  always_ff @(posedge regs_clk) begin
    if (!arst_sync_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= reg_wr_toggle;
      read_seen <= reg_rd_toggle;
    end
  end

  assign write_word = reg_wr_addr[11:2];

  assign read_word = reg_rd_addr[11:2];

  assign byte_mask = {{8{reg_wr_strb[2]}}, {8{reg_wr_strb[1]}}, {8{reg_wr_strb[0]}}};

  assign write_any = write_event && (reg_wr_strb != 4'd0);

  assign ctrl_written = {23'd0, merge_written, 3'd0, rcb_written, 2'd0, mps_written};

  // configuration that waits for an empty bridge
  assign config_write = write_any && ((write_word == ADDR_CTRL) || (write_word == ADDR_TC_VC_MAP));

  // a write in the cycle of an apply starts the next drain, and the values written before it apply
  assign apply = pending && bridge_empty;

  always_ff @(posedge regs_clk) begin
    if (!rst_core_n) begin
      mps_written <= 2'd0;
      rcb_written <= 1'b0;
      merge_written <= 1'b0;
      map_written <= 8'd0;
      mps_applied <= 2'd0;
      rcb_applied <= 1'b0;
      merge_applied <= 1'b0;
      map_applied <= 8'd0;
      pending <= 1'b0;
    end else begin
      if (write_any && (write_word == ADDR_CTRL)) begin
        mps_written <= reg_wr_strb[0] ? reg_wr_data[1:0] : mps_written;
        rcb_written <= reg_wr_strb[0] ? reg_wr_data[4] : rcb_written;
        merge_written <= reg_wr_strb[1] ? reg_wr_data[8] : merge_written;
      end
      if (write_any && (write_word == ADDR_TC_VC_MAP)) begin
        map_written <= (map_written & ~byte_mask[7:0]) | (reg_wr_data[7:0] & byte_mask[7:0]);
      end
      if (apply) begin
        mps_applied <= mps_written;
        rcb_applied <= rcb_written;
        merge_applied <= merge_written;
        map_applied <= map_written;
      end
      pending <= config_write || (pending && !apply);
    end
  end

  assign cfg_mps = mps_applied;

  assign cfg_rcb = rcb_applied;

  assign cfg_merge_en = merge_applied;

  assign cfg_tc_vc_map = map_applied;

  assign cfg_pending = pending;

  assign cfg_apply = apply;

  // registers that apply at once
  always_ff @(posedge regs_clk) begin
    if (!rst_core_n) begin
      vc_weight <= 16'h0101;
      loss_limit <= 4'd4;
      limit_hdr0 <= 24'd0;
      limit_data0 <= 12'd0;
      limit_hdr1 <= 24'd0;
      limit_data1 <= 12'd0;
    end else if (write_any) begin
      if (write_word == ADDR_VC_WEIGHT) begin
        vc_weight <= (vc_weight & ~byte_mask[15:0]) | (reg_wr_data[15:0] & byte_mask[15:0]);
      end
      if (write_word == ADDR_LOSS_LIMIT) begin
        loss_limit <= (loss_limit & ~byte_mask[3:0]) | (reg_wr_data[3:0] & byte_mask[3:0]);
      end
      if (write_word == ADDR_CRD_LIMIT_HDR0) begin
        limit_hdr0 <= (limit_hdr0 & ~byte_mask[23:0]) | (reg_wr_data[23:0] & byte_mask[23:0]);
      end
      if (write_word == ADDR_CRD_LIMIT_DATA0) begin
        limit_data0 <= (limit_data0 & ~byte_mask[11:0]) | (reg_wr_data[11:0] & byte_mask[11:0]);
      end
      if (write_word == ADDR_CRD_LIMIT_HDR1) begin
        limit_hdr1 <= (limit_hdr1 & ~byte_mask[23:0]) | (reg_wr_data[23:0] & byte_mask[23:0]);
      end
      if (write_word == ADDR_CRD_LIMIT_DATA1) begin
        limit_data1 <= (limit_data1 & ~byte_mask[11:0]) | (reg_wr_data[11:0] & byte_mask[11:0]);
      end
    end
  end

  assign cfg_vc_weight = vc_weight;

  assign cfg_loss_limit = loss_limit;

  assign cfg_crd_limit_hdr0 = limit_hdr0;

  assign cfg_crd_limit_data0 = limit_data0;

  assign cfg_crd_limit_hdr1 = limit_hdr1;

  assign cfg_crd_limit_data1 = limit_data1;

  // event pulses registered here first, because they come from units across the die; every bit and counter
  // then sees its events one cycle later, all alike
  logic count_tlp_in;
  logic [2:0] count_tlp_out;
  logic count_flit;
  logic [7:0] count_drop;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count_tlp_in <= 1'b0;
      count_tlp_out <= 3'd0;
      count_flit <= 1'b0;
      count_drop <= 8'd0;
      error_set <= 5'd0;
      error_increment <= 3'd0;
    end else begin
      count_tlp_in <= ev_tlp_in;
      count_tlp_out <= ev_tlp_out;
      count_flit <= ev_flit;
      count_drop <= ev_drop;
      error_set <= {ev_drop != 8'd0, ev_error};
      error_increment <= 3'(ev_error[0]) + 3'(ev_error[1]) + 3'(ev_error[2]) + 3'(ev_error[3]);
    end
  end

  // error bits: a new event wins over a clear in the same cycle

  always_ff @(posedge regs_clk) begin
    if (!rst_core_n) begin
      error_bits <= 5'd0;
    end else if (write_any && (write_word == ADDR_ERROR)) begin
      error_bits <= (error_bits & ~(reg_wr_data[4:0] & byte_mask[4:0])) | error_set;
    end else begin
      error_bits <= error_bits | error_set;
    end
  end

  // counters: a write clears, and events of the same cycle still count; the sums come from flops and the clear,
  // which arrives late from the slave, only selects
  // Each byte above the lowest is incremented from its own flops alongside the low sum and only selected by the
  // carry, because a carry fed into a byte adder leaves a ripple that placement stretched past the cycle.
  function automatic logic [31:0] count_up(logic [31:0] count, logic [7:0] increment);
    logic [8:0] low;
    logic [3:1] carry;
    logic [3:1][7:0] byte_more;
    low = {1'b0, count[7:0]} + {1'b0, increment};
    for (int k = 1; k < 4; k++) begin
      byte_more[k] = count[8 * k +: 8] + 8'd1;
    end
    carry[1] = low[8];
    carry[2] = low[8] && (&count[15:8]);
    carry[3] = low[8] && (&count[23:8]);
    return {carry[3] ? byte_more[3] : count[31:24],
            carry[2] ? byte_more[2] : count[23:16],
            carry[1] ? byte_more[1] : count[15:8],
            low[7:0]};
  endfunction

  logic clear_tlp_in;
  logic clear_tlp_out;
  logic clear_flit;
  logic clear_error;
  logic clear_drop;

  assign clear_tlp_in = write_any && (write_word == ADDR_TLP_IN_COUNT);

  assign clear_tlp_out = write_any && (write_word == ADDR_TLP_OUT_COUNT);

  assign clear_flit = write_any && (write_word == ADDR_FLIT_COUNT);

  assign clear_error = write_any && (write_word == ADDR_ERROR_COUNT);

  assign clear_drop = write_any && (write_word == ADDR_DROP_COUNT);

  always_ff @(posedge regs_clk) begin
    if (!rst_core_n) begin
      tlp_in_count <= 32'd0;
      tlp_out_count <= 32'd0;
      flit_count <= 32'd0;
      error_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      if (clear_tlp_in) begin
        tlp_in_count <= 32'(count_tlp_in);
      end else if (count_tlp_in) begin
        tlp_in_count <= count_up(tlp_in_count, 8'd1);
      end
      if (clear_tlp_out) begin
        tlp_out_count <= 32'(count_tlp_out);
      end else if (count_tlp_out != 3'd0) begin
        tlp_out_count <= count_up(tlp_out_count, 8'(count_tlp_out));
      end
      if (clear_flit) begin
        flit_count <= 32'(count_flit);
      end else if (count_flit) begin
        flit_count <= count_up(flit_count, 8'd1);
      end
      if (clear_error) begin
        error_count <= 32'(error_increment);
      end else if (error_increment != 3'd0) begin
        error_count <= count_up(error_count, 8'(error_increment));
      end
      if (clear_drop) begin
        drop_count <= 32'(count_drop);
      end else if (count_drop != 8'd0) begin
        drop_count <= count_up(drop_count, count_drop);
      end
    end
  end

  // read data, captured at the edge where a write of the same aclk cycle lands, so the read sees the old value;
  // it is not reset, so a read in flight when rst_n falls returns the value from before the reset
  always_comb begin
    case (read_word)
      ADDR_CTRL: read_value = ctrl_written;
      ADDR_TC_VC_MAP: read_value = {24'd0, map_written};
      ADDR_VC_WEIGHT: read_value = {16'd0, vc_weight};
      ADDR_LOSS_LIMIT: read_value = {28'd0, loss_limit};
      ADDR_STATUS: read_value = {18'd0, queue_not_empty, 4'd0, status_linkerror, status_link_sending, bridge_empty, pending};
      ADDR_ERROR: read_value = {27'd0, error_bits};
      ADDR_CRD_LIMIT_HDR0: read_value = {8'd0, limit_hdr0};
      ADDR_CRD_LIMIT_DATA0: read_value = {20'd0, limit_data0};
      ADDR_CRD_LIMIT_HDR1: read_value = {8'd0, limit_hdr1};
      ADDR_CRD_LIMIT_DATA1: read_value = {20'd0, limit_data1};
      ADDR_CRD_AVAIL_HDR0: read_value = {8'd0, crd_avail_hdr0};
      ADDR_CRD_AVAIL_DATA0: read_value = {20'd0, crd_avail_data0};
      ADDR_CRD_AVAIL_HDR1: read_value = {8'd0, crd_avail_hdr1};
      ADDR_CRD_AVAIL_DATA1: read_value = {20'd0, crd_avail_data1};
      ADDR_TLP_IN_COUNT: read_value = tlp_in_count;
      ADDR_TLP_OUT_COUNT: read_value = tlp_out_count;
      ADDR_FLIT_COUNT: read_value = flit_count;
      ADDR_ERROR_COUNT: read_value = error_count;
      ADDR_DROP_COUNT: read_value = drop_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge regs_clk) begin
    if (read_event) begin
      reg_rd_data <= read_value;
    end
  end

  // open flag, with the cycle after an access
  always_ff @(posedge clk) begin
    regs_open <= !rst_next_n || !rst_core_n || toggled || pending || ev_tlp_in || (ev_tlp_out != 3'd0) || ev_flit
                 || (ev_error != 4'd0) || (ev_drop != 8'd0);
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_core_n || toggled || seen_reset || apply || count_tlp_in || (count_tlp_out != 3'd0) || count_flit
                      || (count_drop != 8'd0) || (error_set != 5'd0) || (error_increment != 3'd0);

  regs_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !regs_enable));

endmodule
