module unparsed (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  // positional pins give no clock pin to trace
  DFFHQNx1_ASAP7_75t_R u_flop (gclk, d, q);
endmodule
