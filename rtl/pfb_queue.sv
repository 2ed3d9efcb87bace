module pfb_queue #(
  parameter int NUM_BANKS = 2,
  localparam int AW = (NUM_BANKS == 2) ? 7 : 6
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_next_n,
  input  logic scan_en,

  input  logic write_coming,
  input  logic wr_valid,
  input  logic [AW-1:0] wr_addr,
  input  logic [511:0] wr_data,
  output logic wr_ready,

  input  logic active,
  input  logic own_next,
  input  logic go,
  input  logic adv,
  input  logic copy,
  input  logic keep,

  output logic [511:0] rd_data,
  output logic avail,
  output logic [7:0] head_ptr,
  output logic [7:0] write_ptr
);

  localparam int PW = AW + 1;

  logic [PW-1:0] head;
  logic [PW-1:0] head_after;
  logic [PW-1:0] written;
  logic [PW-1:0] landed;
  logic hold_valid;
  logic [PW-1:0] hold_ptr;
  logic [AW-1:0] hold_addr;
  logic [511:0] hold_data;
  logic head_in_hdr;
  logic head_in_ram;
  logic [511:0] hdr_data;
  logic [511:0] ram_rdata [NUM_BANKS];

  // head beat taken this cycle
  logic take;
  logic take_head;
  logic advance;
  logic ahead_of_head;
  logic ahead_of_next;

  assign take = active & go & (copy | avail);
  assign take_head = take & ~copy;
  assign advance = take_head & adv;
  // the landed pointer never trails the head, so equality compares tell how far ahead it is
  assign ahead_of_head = landed != head;
  assign ahead_of_next = landed != head_after;

  // write accepted this cycle
  logic write_move;

  assign write_move = wr_valid & wr_ready;

  // one-bank queues let a waiting write in unless a read holds the bank to its last beat
  logic read_allowed;

  if (NUM_BANKS == 2) begin : g_read_two
    logic unused_keep;

    assign unused_keep = keep;
    assign read_allowed = 1'b1;
  end else begin : g_read_one
    assign read_allowed = ~hold_valid | (keep & active);
  end

  logic [NUM_BANKS-1:0] hold_bank;
  logic [NUM_BANKS-1:0] write_bank;
  logic [5:0] hold_row;
  logic [5:0] write_row;

  if (NUM_BANKS == 2) begin : g_banks_two
    assign hold_bank = {hold_addr[0], ~hold_addr[0]} & {2{hold_valid}};
    assign write_bank = {wr_addr[0], ~wr_addr[0]};
    assign hold_row = hold_addr[6:1];
    assign write_row = wr_addr[6:1];
  end else begin : g_banks_one
    assign hold_bank = hold_valid;
    assign write_bank = 1'b1;
    assign hold_row = hold_addr;
    assign write_row = wr_addr;
  end

  // every decision that follows the head advance is formed for both outcomes and picked by the advance last,
  // so the bank controls and pointers wait for the read engine through one multiplexer
  typedef struct packed {
    logic load_hdr;
    logic write_to_hold;
    logic hold_valid;
    logic [PW-1:0] hold_ptr;
    logic [PW-1:0] landed;
    logic avail;
    logic head_in_hdr;
    logic head_in_ram;
    logic [NUM_BANKS-1:0] ce;
    logic [NUM_BANKS-1:0] we;
    logic [NUM_BANKS-1:0][5:0] addr;
  } outcome_t;

  outcome_t [1:0] outcome;
  outcome_t chosen;

  // checks start after the first reset, since flops come up in any state; the start value only serves
  // simulation, and the flop has no load once assertions are dropped
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_outcome
    localparam bit STEP = 1'(a);

    logic held;
    logic [PW-1:0] target;
    logic target_in_ram;
    logic target_in_hold;
    logic target_in_write;
    logic read_en;
    logic load_hdr;
    logic [NUM_BANKS-1:0] read_bank;
    logic [NUM_BANKS-1:0][5:0] read_row;
    logic hold_land;
    logic write_land;
    logic write_to_hold;
    logic hold_valid_next;

    assign held = avail & ~STEP;
    assign target = STEP ? head_after : head;
    assign target_in_ram = STEP ? (ahead_of_head & ahead_of_next) : ahead_of_head;
    assign target_in_hold = hold_valid & (hold_ptr == target);
    assign target_in_write = write_move & (written == target);

    // the head data register loads from the write stream, and in a one-bank queue also from the holding
    // register; a two-bank holding register lands in the cycle after it fills, while the head is at least
    // one beat behind it, so the head never finds its beat there
    assign read_en = ~held & target_in_ram & read_allowed;

    if (NUM_BANKS == 2) begin : g_load_two
      logic unused_hold_target;

      assign unused_hold_target = target_in_hold;
      assign load_hdr = ~held & ~target_in_ram & target_in_write & ~hold_valid;

      head_not_in_hold: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen)
                                         !(advance == STEP && target_in_hold && !held && !target_in_ram));
    end else begin : g_load_one
      assign load_hdr = ~held & ~target_in_ram & (target_in_hold | (target_in_write & ~hold_valid));
    end

    // a two-bank read of the bank that holds the head beat reads the head, of the other bank the beat
    // after it, so each bank's read row comes from registered pointers
    if (NUM_BANKS == 2) begin : g_read_two
      assign read_bank = {target[0], ~target[0]} & {2{read_en}};
      assign read_row[0] = head[0] ? head_after[6:1] : head[6:1];
      assign read_row[1] = head[0] ? head[6:1] : head_after[6:1];
    end else begin : g_read_one
      assign read_bank = read_en;
      assign read_row[0] = target[5:0];
    end

    // bank arbitration: the read wins, then the holding register, then the new write
    assign hold_land = hold_valid & ~|(read_bank & hold_bank);
    assign write_land = write_move & ~|(write_bank & (read_bank | hold_bank));
    assign write_to_hold = write_move & ~write_land;
    assign hold_valid_next = write_to_hold | (hold_valid & ~hold_land);

    assign outcome[a].load_hdr = load_hdr;
    assign outcome[a].write_to_hold = write_to_hold;
    assign outcome[a].hold_valid = hold_valid_next;
    assign outcome[a].hold_ptr = write_to_hold ? written : hold_ptr;
    assign outcome[a].landed = hold_valid_next ? outcome[a].hold_ptr : written + PW'(write_move);
    assign outcome[a].avail = held | load_hdr | read_en;
    assign outcome[a].head_in_hdr = held ? head_in_hdr : load_hdr;
    assign outcome[a].head_in_ram = held ? head_in_ram : read_en;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_ctrl
      logic ram_hold;
      logic ram_write;

      assign ram_hold = hold_land & hold_bank[b];
      assign ram_write = write_land & write_bank[b];
      assign outcome[a].ce[b] = read_bank[b] | ram_hold | ram_write;
      assign outcome[a].we[b] = ram_hold | ram_write;
      assign outcome[a].addr[b] = read_bank[b] ? read_row[b] : (hold_bank[b] ? hold_row : write_row);
    end
  end

  assign chosen = advance ? outcome[1] : outcome[0];

  logic load_hdr;
  logic write_to_hold;

  assign load_hdr = chosen.load_hdr;
  assign write_to_hold = chosen.write_to_hold;

  // a bank with a write waiting in the holding register takes its data from there and any other bank from
  // the write port, so the data pins follow flops through one multiplexer with a registered select
  logic [NUM_BANKS-1:0][511:0] ram_wdata;
  logic [511:0] hdr_wdata;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_wdata
    assign ram_wdata[b] = hold_bank[b] ? hold_data : wr_data;
  end

  if (NUM_BANKS == 2) begin : g_hdr_two
    assign hdr_wdata = wr_data;
  end else begin : g_hdr_one
    assign hdr_wdata = ram_wdata[0];
  end

  // memories
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_ctrl
    logic ce;
    logic we;
    logic [5:0] addr;

    assign ce = chosen.ce[b];
    assign we = chosen.we[b];
    assign addr = chosen.addr[b];
  end

  pfb_sram_64x256 u_bank0_lo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(g_ctrl[0].ce),
    .we(g_ctrl[0].we),
    .addr(g_ctrl[0].addr),
    .wdata(ram_wdata[0][255:0]),
    .rdata(ram_rdata[0][255:0])
  );

  pfb_sram_64x256 u_bank0_hi (
    .clk(clk),
    .scan_en(scan_en),
    .ce(g_ctrl[0].ce),
    .we(g_ctrl[0].we),
    .addr(g_ctrl[0].addr),
    .wdata(ram_wdata[0][511:256]),
    .rdata(ram_rdata[0][511:256])
  );

  if (NUM_BANKS == 2) begin : g_bank1
    pfb_sram_64x256 u_bank1_lo (
      .clk(clk),
      .scan_en(scan_en),
      .ce(g_ctrl[1].ce),
      .we(g_ctrl[1].we),
      .addr(g_ctrl[1].addr),
      .wdata(ram_wdata[1][255:0]),
      .rdata(ram_rdata[1][255:0])
    );

    pfb_sram_64x256 u_bank1_hi (
      .clk(clk),
      .scan_en(scan_en),
      .ce(g_ctrl[1].ce),
      .we(g_ctrl[1].we),
      .addr(g_ctrl[1].addr),
      .wdata(ram_wdata[1][511:256]),
      .rdata(ram_rdata[1][511:256])
    );
  end

  // queue clock
  logic queue_open;
  logic queue_clk;

  pfb_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_open),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  // pointers and head location
  always_ff @(posedge queue_clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      head_after <= PW'(1);
      written <= '0;
      landed <= '0;
      hold_valid <= 1'b0;
      hold_ptr <= '0;
      head_in_hdr <= 1'b0;
      head_in_ram <= 1'b0;
      avail <= 1'b0;
    end else begin
      head <= advance ? head_after : head;
      head_after <= advance ? head_after + PW'(1) : head_after;
      written <= written + PW'(write_move);
      landed <= chosen.landed;
      hold_valid <= chosen.hold_valid;
      hold_ptr <= chosen.hold_ptr;
      head_in_hdr <= chosen.head_in_hdr;
      head_in_ram <= chosen.head_in_ram;
      avail <= chosen.avail;
    end
  end

  // a one-bank queue takes no write while its holding register is full
  logic ready_next;

  if (NUM_BANKS == 2) begin : g_ready_two
    assign ready_next = rst_sync_n;
  end else begin : g_ready_one
    assign ready_next = rst_sync_n & ~chosen.hold_valid;
  end

  always_ff @(posedge queue_clk) begin
    wr_ready <= ready_next;
  end

  // holding register
  logic hold_clk;

  pfb_clock_gate u_hold_gate (
    .clk(queue_clk),
    .enable(write_to_hold),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= wr_addr;
    hold_data <= wr_data;
  end

  // head data register, loaded from the write stream
  logic hdr_clk;

  pfb_clock_gate u_hdr_gate (
    .clk(queue_clk),
    .enable(load_hdr),
    .scan_en(scan_en),
    .gated_clk(hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_data <= hdr_wdata;
  end

  // read output, zero unless this queue's job reads it; the selects are registered from the next head state,
  // so that each drives its data gates straight from a flop
  logic [511:0] head_data;
  logic select_hdr;
  logic [NUM_BANKS-1:0] select_ram;
  logic select_hdr_next;
  logic [NUM_BANKS-1:0] select_ram_next;

  assign select_hdr_next = own_next & chosen.head_in_hdr;

  if (NUM_BANKS == 2) begin : g_select_two
    logic head_odd_next;

    assign head_odd_next = advance ? head_after[0] : head[0];
    assign select_ram_next = {2{own_next & chosen.head_in_ram}} & {head_odd_next, ~head_odd_next};
  end else begin : g_select_one
    assign select_ram_next = own_next & chosen.head_in_ram;
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_sync_n) begin
      select_hdr <= 1'b0;
      select_ram <= '0;
    end else begin
      select_hdr <= select_hdr_next;
      select_ram <= select_ram_next;
    end
  end

  if (NUM_BANKS == 2) begin : g_out_two
    assign head_data = ({512{select_hdr}} & hdr_data)
                     | ({512{select_ram[0]}} & ram_rdata[0])
                     | ({512{select_ram[1]}} & ram_rdata[1]);
  end else begin : g_out_one
    assign head_data = ({512{select_hdr}} & hdr_data)
                     | ({512{select_ram[0]}} & ram_rdata[0]);
  end

  assign rd_data = head_data;

  assign head_ptr = 8'(head);
  assign write_ptr = 8'(written);

  // open flag
  always_ff @(posedge clk) begin
    queue_open <= !rst_next_n || !rst_sync_n || write_coming || write_move || (written != head)
                  || select_hdr_next || |select_ram_next;
  end

  // gate check
  logic would_load;

  assign would_load = !rst_sync_n || advance || write_move || write_to_hold || load_hdr
                      || (chosen.landed != landed)
                      || (chosen.hold_valid != hold_valid) || (chosen.hold_ptr != hold_ptr)
                      || (chosen.head_in_hdr != head_in_hdr) || (chosen.head_in_ram != head_in_ram)
                      || (chosen.avail != avail) || (ready_next != wr_ready) || (select_hdr_next != select_hdr)
                      || (select_ram_next != select_ram);

  queue_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !queue_open));

endmodule
