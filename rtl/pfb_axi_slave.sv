module pfb_axi_slave (
  input  logic aclk,
  input  logic arst_sync_n,
  input  logic rst_sync_n,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic reg_wr_toggle,
  output logic [11:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic [3:0] reg_wr_strb,
  output logic reg_rd_toggle,
  output logic [11:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data
);

  logic pins_enabled;
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic address_held;
  logic data_held;
  logic read_wait;

  logic address_accept;
  logic data_accept;
  logic response_accept;
  logic read_accept;
  logic read_data_accept;
  logic have_address;
  logic have_data;
  logic issue;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic read_wait_next;
  logic rvalid_next;

  // the core reset on aclk: low in exactly the aclk cycles whose ending edge resets the clk logic, which runs
  // two clk stages behind the synchronizer output
  logic axi_core_open;

  always_ff @(posedge aclk) begin
    axi_core_open <= rst_sync_n;
  end

  // handshakes at the pins; nothing is accepted while either domain is in reset, and a raised response stays
  // through a core reset, because only aresetn may take a valid down before its transfer
  assign pins_enabled = arst_sync_n && axi_core_open;

  assign axi_awready = awready && pins_enabled;

  assign axi_wready = wready && pins_enabled;

  assign axi_bvalid = bvalid && arst_sync_n;

  assign axi_arready = arready && pins_enabled;

  assign axi_rvalid = rvalid && arst_sync_n;

  assign axi_bresp = 2'b00;

  assign axi_rresp = 2'b00;

  assign address_accept = axi_awvalid && axi_awready;

  assign data_accept = axi_wvalid && axi_wready;

  assign response_accept = axi_bvalid && axi_bready;

  assign read_accept = axi_arvalid && axi_arready;

  assign read_data_accept = axi_rvalid && axi_rready;

  // write: address and data in any order, one event to the registers
  assign have_address = address_held || address_accept;

  assign have_data = data_held || data_accept;

  assign issue = have_address && have_data;

  assign address_held_next = have_address && !issue;

  assign data_held_next = have_data && !issue;

  assign bvalid_next = issue || (bvalid && !response_accept);

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b1;
      wready <= 1'b1;
      reg_wr_toggle <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      bvalid <= bvalid_next;
      awready <= !address_held_next && !bvalid_next;
      wready <= !data_held_next && !bvalid_next;
      reg_wr_toggle <= reg_wr_toggle ^ issue;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_accept) begin
      reg_wr_addr <= axi_awaddr;
    end
  end

  always_ff @(posedge aclk) begin
    if (data_accept) begin
      reg_wr_data <= axi_wdata;
      reg_wr_strb <= axi_wstrb;
    end
  end

  // read: the registers load reg_rd_data one clk cycle after the toggle, sampled here at the next aclk edge
  assign read_wait_next = read_accept;

  assign rvalid_next = read_wait || (rvalid && !read_data_accept);

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      read_wait <= 1'b0;
      rvalid <= 1'b0;
      arready <= 1'b1;
      reg_rd_toggle <= 1'b0;
    end else begin
      read_wait <= read_wait_next;
      rvalid <= rvalid_next;
      arready <= !read_wait_next && !rvalid_next;
      reg_rd_toggle <= reg_rd_toggle ^ read_accept;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_accept) begin
      reg_rd_addr <= axi_araddr;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_wait) begin
      axi_rdata <= reg_rd_data;
    end
  end

endmodule
