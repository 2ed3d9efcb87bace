`timescale 1ns/1ps
module fdi_fifo_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic rst_core_n;
  logic rst_next_n;
  logic pack_valid;
  logic pack_second;
  logic pack_busy;
  logic shape_valid;
  logic stream_valid;
  logic [511:0] pack_data;
  logic [511:0] pack_second_data;
  logic fdi_pl_trdy;
  logic [3:0] state;
  logic [511:0] fdi_lp_data;
  logic fdi_lp_valid;
  logic fdi_lp_irdy;
  logic fdi_lp_stallack;
  logic fdi_lp_linkerror;
  logic out_hungry;
  logic link_sending;
  logic link_enter;
  logic link_enter_next;
  logic credits_kept;
  logic flush;
  logic flush_next;
  logic out_empty;
  logic [2:0] ev_tlp_out;
  logic ev_flit;
  logic [7:0] ev_drop;

  pfb_fdi_tx dut (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_next_n(rst_next_n),
    .scan_en(1'b0),
    .east_open(rst_core_n),
    .pack_valid(pack_valid),
    .pack_data(pack_data),
    .pack_ends(3'd0),
    .pack_second(pack_second),
    .pack_second_data(pack_second_data),
    .pack_second_ends(3'd0),
    .pack_empty(!pack_busy),
    .pack_busy(pack_busy),
    .pack_chunk(1'b0),
    .shape_valid(shape_valid),
    .stream_valid(stream_valid),
    .out_hungry(out_hungry),
    .grant_valid(1'b0),
    .fdi_lp_data(fdi_lp_data),
    .fdi_lp_valid(fdi_lp_valid),
    .fdi_lp_irdy(fdi_lp_irdy),
    .fdi_lp_stallack(fdi_lp_stallack),
    .fdi_lp_linkerror(fdi_lp_linkerror),
    .fdi_pl_trdy(fdi_pl_trdy),
    .fdi_pl_stallreq(1'b0),
    .fdi_pl_state_sts(state),
    .link_sending(link_sending),
    .link_enter(link_enter),
    .link_enter_next(link_enter_next),
    .credits_kept(credits_kept),
    .flush(flush),
    .flush_next(flush_next),
    .ev_tlp_out(ev_tlp_out),
    .ev_flit(ev_flit),
    .ev_drop(ev_drop),
    .out_empty(out_empty)
  );

  // beats carry their number in DW 0
  int sent[$];
  int received[$];
  int label = 1;
  int failures = 0;

  always @(posedge clk) begin
    if (fdi_lp_valid && fdi_pl_trdy) begin
      received.push_back(int'(fdi_lp_data[31:0]));
    end
  end

  task automatic beats(input int count, input bit ready);
    pack_valid = (count >= 1);
    pack_second = (count == 2);
    pack_data = 512'(label);
    pack_second_data = 512'(label + 1);
    if (count >= 1) sent.push_back(label);
    if (count == 2) sent.push_back(label + 1);
    label += count;
    fdi_pl_trdy = ready;
    @(posedge clk);
    #0.1;
  endtask

  // the packer stages are busy from two cycles before the first beat
  task automatic start_burst();
    stream_valid = 1'b1;
    @(posedge clk);
    #0.1;
    stream_valid = 1'b0;
    shape_valid = 1'b1;
    @(posedge clk);
    #0.1;
    pack_busy = 1'b1;
    @(posedge clk);
    #0.1;
  endtask

  task automatic drain();
    pack_busy = 1'b0;
    shape_valid = 1'b0;
    repeat (30) beats(0, 1);
  endtask

  task automatic compare(input string name);
    int shown;

    shown = 0;
    if (sent.size() != received.size()) begin
      $display("FDI FIFO FAIL %s: %0d beats sent, %0d received", name, sent.size(), received.size());
      shown++;
    end
    foreach (sent[k]) begin
      if (shown == 0 && (k >= received.size() || received[k] != sent[k])) begin
        $display("FDI FIFO FAIL %s: beat %0d lost, %0d received in its place", name, sent[k],
                 k < received.size() ? received[k] : 0);
        shown++;
      end
    end
    if (shown != 0) begin
      $display("sent     %p", sent);
      $display("received %p", received);
      failures++;
    end else begin
      $display("PASS %s: %0d beats in order", name, sent.size());
    end
    sent.delete();
    received.delete();
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_next_n = 1'b0;
    pack_valid = 1'b0;
    pack_second = 1'b0;
    pack_busy = 1'b0;
    shape_valid = 1'b0;
    stream_valid = 1'b0;
    pack_data = '0;
    pack_second_data = '0;
    fdi_pl_trdy = 1'b0;
    state = 4'h0;
    repeat (4) @(posedge clk);
    #0.1 rst_next_n = 1'b1;
    @(posedge clk);
    #0.1 rst_core_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1 state = 4'h1;
    repeat (4) @(posedge clk);

    // pop at count 7 while two beats are written, the second into the popped entry
    start_burst();
    beats(1, 0);
    beats(1, 0);
    repeat (5) beats(1, 0);
    beats(2, 1);
    beats(2, 0);
    drain();
    compare("pop_at_7");

    // pop at count 8 while one beat is written into the popped entry
    start_burst();
    repeat (10) beats(1, 0);
    beats(0, 1);
    beats(1, 0);
    drain();
    compare("pop_at_8");

    if (failures == 0) begin
      $display("FDI FIFO PASS");
    end
    $finish;
  end

endmodule
