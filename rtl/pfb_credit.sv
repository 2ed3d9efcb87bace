module pfb_credit
  import pfb_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_next_n,
  input  logic scan_en,

  input  logic crd_valid,
  input  logic crd_vc,
  input  logic [7:0] crd_ph,
  input  logic [7:0] crd_nph,
  input  logic [7:0] crd_cplh,
  input  logic [11:0] crd_data,

  input  logic credits_kept,
  input  logic link_enter,
  input  logic link_enter_next,
  input  logic grant_coming,
  input  logic [NUM_QUEUES-1:0] write_coming,
  output logic returns_coming,

  input  logic [23:0] cfg_crd_limit_hdr0,
  input  logic [11:0] cfg_crd_limit_data0,
  input  logic [23:0] cfg_crd_limit_hdr1,
  input  logic [11:0] cfg_crd_limit_data1,

  input  logic [NUM_QUEUES-1:0] debit_onehot,
  input  logic [NUM_QUEUES-1:0][9:0] debit_data,

  input  logic [1:0][11:0] data_avail,

  output logic [1:0][2:0][7:0] hdr_avail,
  output logic [1:0][2:0] hdr_infinite,
  output logic [1:0][11:0] data_kept,
  output logic [1:0][2:0][11:0] data_debited,
  output logic [1:0] data_infinite,
  output logic [1:0][11:0] data_limit,

  output logic [23:0] crd_avail_hdr0,
  output logic [11:0] crd_avail_data0,
  output logic [23:0] crd_avail_hdr1,
  output logic [11:0] crd_avail_data1
);

  // credit link register at the north pins
  logic return_valid;
  logic return_vc;
  logic [2:0][7:0] return_hdr;
  logic [11:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (crd_valid) begin
      return_vc <= crd_vc;
      return_hdr[0] <= crd_ph;
      return_hdr[1] <= crd_nph;
      return_hdr[2] <= crd_cplh;
      return_data <= crd_data;
    end
  end

  // credit clock
  logic credit_open;
  logic credit_clk;

  pfb_clock_gate u_credit_gate (
    .clk(clk),
    .enable(credit_open),
    .scan_en(scan_en),
    .gated_clk(credit_clk)
  );

  // limits in force since the last reload
  logic [1:0][2:0][7:0] limit_hdr;
  logic [1:0][11:0] limit_data;
  logic [1:0][2:0][7:0] config_hdr;
  logic [1:0][11:0] config_data;

  assign config_hdr[0] = cfg_crd_limit_hdr0;
  assign config_hdr[1] = cfg_crd_limit_hdr1;
  assign config_data[0] = cfg_crd_limit_data0;
  assign config_data[1] = cfg_crd_limit_data1;

  always_ff @(posedge credit_clk) begin
    if (!rst_core_n) begin
      limit_hdr <= '0;
      limit_data <= '0;
      hdr_infinite <= '1;
      data_infinite <= '1;
    end else if (link_enter) begin
      limit_hdr <= config_hdr;
      limit_data <= config_data;
      for (int v = 0; v < 2; v++) begin
        for (int c = 0; c < 3; c++) begin
          hdr_infinite[v][c] <= (config_hdr[v][c] == 8'd0);
        end
        data_infinite[v] <= (config_data[v] == 12'd0);
      end
    end
  end

  // returns split per counter a cycle after the pins and held at zero when none is counted, so the counters add
  // a plain register and no valid fans out over their adders
  logic [1:0][2:0][7:0] added_hdr;
  logic [1:0][11:0] added_data;
  logic [1:0] added_valid;
  logic [1:0] counted;

  assign counted[0] = return_valid && credits_kept && !return_vc;
  assign counted[1] = return_valid && credits_kept && return_vc;

  always_ff @(posedge credit_clk) begin
    if (!rst_core_n) begin
      added_valid <= '0;
    end else begin
      added_valid <= counted;
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_added
    always_ff @(posedge credit_clk) begin
      if (!rst_core_n) begin
        added_hdr[v] <= '0;
        added_data[v] <= '0;
      end else if (counted[v] || added_valid[v]) begin
        added_hdr[v] <= counted[v] ? return_hdr : '0;
        added_data[v] <= counted[v] ? return_data : '0;
      end
    end
  end

  logic [1:0][2:0] hdr_moves;

  // counters: a return is capped at the limit before the debit of the same cycle is taken off; a counter never
  // exceeds its limit, so without a return or a debit it loads its own value. Reset, reload and an infinite
  // limit are settled in every candidate, so the pick, which arrives late from the scheduler, is the last select.
  for (genvar v = 0; v < 2; v++) begin : g_vc
    for (genvar c = 0; c < 3; c++) begin : g_hdr
      localparam int Q = 3 * v + c;
      logic [8:0] sum;
      logic [7:0] capped;
      logic [7:0] kept;
      logic [7:0] debited;

      assign sum = {1'b0, hdr_avail[v][c]} + {1'b0, added_hdr[v][c]};
      assign capped = (sum > {1'b0, limit_hdr[v][c]}) ? limit_hdr[v][c] : sum[7:0];

      always_comb begin
        if (!rst_core_n) begin
          kept = '0;
          debited = '0;
        end else if (link_enter) begin
          kept = config_hdr[v][c];
          debited = config_hdr[v][c];
        end else if (hdr_infinite[v][c]) begin
          kept = hdr_avail[v][c];
          debited = hdr_avail[v][c];
        end else begin
          kept = capped;
          debited = capped - 8'd1;
        end
      end

      always_ff @(posedge credit_clk) begin
        hdr_avail[v][c] <= debit_onehot[Q] ? debited : kept;
      end

      assign hdr_moves[v][c] = debit_onehot[Q] || (kept != hdr_avail[v][c]);
    end

    // one candidate per queue of the vc and one without a debit. The data counters are held in the scheduler,
    // which selects among these by its pick, so the pick does not travel back here within the cycle.
    logic [12:0] sum;
    logic [11:0] capped;

    assign sum = {1'b0, data_avail[v]} + {1'b0, added_data[v]};
    assign capped = (sum > {1'b0, limit_data[v]}) ? limit_data[v] : sum[11:0];

    always_comb begin
      if (!rst_core_n) begin
        data_kept[v] = '0;
        data_debited[v] = '0;
      end else if (link_enter) begin
        data_kept[v] = config_data[v];
        data_debited[v] = {3{config_data[v]}};
      end else if (data_infinite[v]) begin
        data_kept[v] = data_avail[v];
        data_debited[v] = {3{data_avail[v]}};
      end else begin
        data_kept[v] = capped;
        for (int k = 0; k < 3; k++) begin
          data_debited[v][k] = capped - {2'b0, debit_data[3 * v + k]};
        end
      end
    end
  end

  assign data_limit = limit_data;

  // register view
  assign crd_avail_hdr0 = {hdr_avail[0][2], hdr_avail[0][1], hdr_avail[0][0]};
  assign crd_avail_hdr1 = {hdr_avail[1][2], hdr_avail[1][1], hdr_avail[1][0]};
  assign crd_avail_data0 = data_avail[0];
  assign crd_avail_data1 = data_avail[1];

  // a return reaches the data counters of the scheduler in the cycle after it is counted
  assign returns_coming = |counted;

  // open flag
  always_ff @(posedge clk) begin
    credit_open <= !rst_next_n || !rst_core_n || crd_valid || return_valid || |added_valid || link_enter_next
                   || grant_coming || |write_coming;
  end

  // gate check
  logic reset_seen = 1'b0;
  logic would_load;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign would_load = !rst_core_n || link_enter || |counted || |added_valid || |hdr_moves;

  credit_clock_open: assert property (@(posedge clk) disable iff (!reset_seen) !(would_load && !credit_open));

endmodule
