// latch-based clock gate, transparent while CLK is low
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// Q changes 0.1 ns after the edge, so that flops behind a deeper branch of the
// zero-delay clock tree still capture the old value
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= #0.1 (SCE ? SCD : D);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule
