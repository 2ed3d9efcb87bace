module ungated (clk, en, d, q);
  input clk;
  input en;
  input d;
  output [3:0] q;
  wire gclk;
  wire \gclk_buffered ;
  wire always_on;
  wire one;
  supply1 VDD;
  supply0 VSS;

  // gated, directly and through a clock buffer
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(gclk));
  BUFx4_ASAP7_75t_R clkbuf_0_gclk (.A(gclk),
    .VDD(VDD),
    .VSS(VSS),
    .Y(\gclk_buffered ));
  DFFHQNx1_ASAP7_75t_R \u_gated.q_reg[0]$_DFF_P_  (.CLK(gclk),
    .D(d),
    .QN(q[0]));
  SDFHx1_ASAP7_75t_R \u_gated.q_reg[1]$_DFF_P_  (.CLK(\gclk_buffered ),
    .D(d),
    .SE(1'b0),
    .SI(d),
    .QN(q[1]));

  // free running, and behind a gate whose enable is tied high
  DFFHQNx1_ASAP7_75t_R u_free (.CLK(clk),
    .D(d),
    .QN(q[2]));
  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  ICGx1_ASAP7_75t_R u_open_gate (.CLK(clk),
    .ENA(one),
    .SE(1'b0),
    .GCLK(always_on));
  DFFHQNx1_ASAP7_75t_R u_always (.CLK(always_on),
    .D(d),
    .QN(q[3]));
  TAPCELL_ASAP7_75t_R PHY_0 ();
endmodule
