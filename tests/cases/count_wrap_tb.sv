`timescale 1ns / 1ps

module count_wrap_tb #(
  parameter longint WRAP = 64'd16777216
);

  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_TLP_IN_COUNT = 12'h040;
  localparam logic [11:0] REG_TLP_OUT_COUNT = 12'h044;
  localparam logic [11:0] REG_FLIT_COUNT = 12'h048;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h04C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h050;

  localparam logic [3:0] STATE_RESET = 4'h0;
  localparam logic [3:0] STATE_ACTIVE = 4'h1;

  // the low 24 bits of a counter wrap at its 16,777,216th event
  localparam longint BELOW_WRAP = WRAP - 5;
  localparam longint PAST_WRAP = WRAP + 3;

  localparam int STALL_LIMIT = 10000;
  localparam int AXI_LIMIT = 200;
  localparam int DRAIN_LIMIT = 20000;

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
    .crd_valid(1'b0),
    .crd_vc(1'b0),
    .crd_ph(8'h00),
    .crd_nph(8'h00),
    .crd_cplh(8'h00),
    .crd_data(12'h000),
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // clocks: aclk rises on every other rising edge of clk
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.588;
      clk = 1'b1;
      aclk = !aclk;
      #0.588;
      clk = 1'b0;
    end
  end

  longint cycle;
  int failures;

  function automatic void fail(string message);
    $display("COUNT WRAP FAIL %s (cycle %0d)", message, cycle);
    failures++;
  endfunction

  // Cpl without data, 3 DW, into CPL VC0: the shortest TLP the ingress takes, one beat each.
  // Every DW is non-zero, so the TLPs on FDI can be counted apart from the all-zero NOPs.
  function automatic logic [511:0] completion(longint number);
    logic [511:0] data;
    data = '0;
    data[31:0] = {8'h0A, 1'b0, 3'd0, 10'd0, 10'd0};
    data[63:32] = {16'h0100, 3'b000, 1'b0, 12'd4};
    data[95:64] = {16'h0200, 8'(number), 1'b0, 7'h01};
    return data;
  endfunction

  // switch core: one start beat per cycle while tlp_room[2] is high
  // Inputs and outputs are looked at on the falling edge, where both hold what the next rising edge samples.
  longint to_send;
  longint accepted;
  longint since_move;
  bit tlp_moves;

  always @(negedge clk) begin
    since_move++;
    if (tlp_moves) begin
      accepted++;
      since_move = 0;
    end
    if (!tlp_valid || tlp_moves) begin
      tlp_valid = (accepted < to_send) && tlp_room[2];
      tlp_data = completion(accepted);
    end
    tlp_moves = tlp_valid && tlp_ready;
  end

  // adapter: takes every beat, counts beats and the DWs that are not NOPs
  longint beats_moved;
  longint tlp_dws;

  always @(negedge clk) begin
    if (fdi_lp_valid && fdi_pl_trdy) begin
      for (int d = 0; d < ((beats_moved % 4 == 3) ? 11 : 16); d++) begin
        if (fdi_lp_data[32 * d +: 32] != 32'd0) begin
          tlp_dws++;
        end
      end
      beats_moved++;
    end
    cycle++;
  end

  // AXI4-Lite master; each step is taken at a clk falling edge just before an aclk rising edge
  task automatic axi_step();
    do @(negedge clk); while (aclk != 1'b0);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int wait_steps;
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    wait_steps = 0;
    do begin
      axi_step();
      if (++wait_steps > AXI_LIMIT) begin
        fail($sformatf("no AR transfer at %03h", address));
        $finish;
      end
    end while (!axi_arready);
    axi_step();
    axi_arvalid = 1'b0;
    wait_steps = 0;
    while (!axi_rvalid) begin
      axi_step();
      if (++wait_steps > AXI_LIMIT) begin
        fail($sformatf("no R transfer at %03h", address));
        $finish;
      end
    end
    data = axi_rdata;
    axi_step();
  endtask

  task automatic expect_register(logic [11:0] address, string name, longint expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, 32'(expected)));
    end else begin
      $display("%s reads %08h as expected", name, value);
    end
  endtask

  // traffic stops, the bridge drains, and every count is read against the ports
  task automatic checkpoint(string name);
    logic [31:0] status;
    int wait_steps;
    wait_steps = 0;
    do begin
      axi_read(REG_STATUS, status);
      if (++wait_steps > DRAIN_LIMIT) begin
        fail($sformatf("%s: bridge not empty, STATUS %08h", name, status));
        $finish;
      end
    end while (!status[1]);
    repeat (8) @(negedge clk);
    $display("%s: %0d TLPs accepted, %0d beats and %0d TLP DWs on FDI", name, accepted, beats_moved, tlp_dws);
    if (tlp_dws != 3 * accepted) begin
      fail($sformatf("%s: %0d TLP DWs on FDI for %0d TLPs", name, tlp_dws, accepted));
    end
    if (beats_moved % 4 != 0) begin
      fail($sformatf("%s: %0d beats is not a whole number of flits", name, beats_moved));
    end
    expect_register(REG_TLP_OUT_COUNT, "TLP_OUT_COUNT", accepted);
    expect_register(REG_TLP_IN_COUNT, "TLP_IN_COUNT", accepted);
    expect_register(REG_FLIT_COUNT, "FLIT_COUNT", beats_moved / 4);
    expect_register(REG_ERROR_COUNT, "ERROR_COUNT", 0);
    expect_register(REG_DROP_COUNT, "DROP_COUNT", 0);
    if (failures == 0) begin
      $display("PASS %s", name);
    end
  endtask

  task automatic send_until(longint total, string name);
    longint start_cycle;
    start_cycle = cycle;
    since_move = 0;
    to_send = total;
    while (accepted < to_send) begin
      @(negedge clk);
      if (since_move > STALL_LIMIT) begin
        fail($sformatf("%s: ingress stopped at %0d TLPs", name, accepted));
        $finish;
      end
    end
    $display("%s: %0d TLPs sent in %0d cycles", name, total, cycle - start_cycle);
  endtask

  initial begin
    logic [31:0] top;
    rst_n = 1'b0;
    aresetn = 1'b0;
    tlp_valid = 1'b0;
    tlp_data = '0;
    tlp_sop = 1'b1;
    tlp_eop = 1'b1;
    tlp_end_dw = 4'd2;
    tlp_hdr_dw = 4'd3;
    fdi_pl_trdy = 1'b1;
    fdi_pl_stallreq = 1'b0;
    fdi_pl_state_sts = STATE_RESET;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    to_send = 0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // link-error hold ends in Reset, then entry into Active
    repeat (20) @(negedge clk);
    if (fdi_lp_linkerror) begin
      fail("fdi_lp_linkerror still high in Reset");
      $finish;
    end
    fdi_pl_state_sts = STATE_ACTIVE;
    repeat (10) @(negedge clk);

    send_until(BELOW_WRAP, "below_wrap");
    checkpoint("below_wrap");
    send_until(PAST_WRAP, "past_wrap");
    checkpoint("past_wrap");

    axi_read(REG_TLP_OUT_COUNT, top);
    if (top[31:24] != 8'(PAST_WRAP >> 24)) begin
      fail($sformatf("TLP_OUT_COUNT top byte %02h after the wrap, expected %02h", top[31:24], 8'(PAST_WRAP >> 24)));
    end else begin
      $display("PASS top_byte: TLP_OUT_COUNT[31:24] reads %02h", top[31:24]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("COUNT WRAP PASS");
    end
    $finish;
  end

endmodule
