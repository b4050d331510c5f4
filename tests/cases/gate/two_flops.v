// a case for the placement gate: two registers in series to an output, and a third
// register on a second clock, whose input is held at 1
module two_flops (clk, clk2, rst_n, d, q);
  input clk;
  input clk2;
  input rst_n;
  input d;
  output q;
  wire a;
  wire one;
  wire held_q;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(a));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(q));
  sg13g2_dfrbpq_1 held (.CLK(clk2), .D(one), .RESET_B(rst_n), .Q(held_q));
endmodule
