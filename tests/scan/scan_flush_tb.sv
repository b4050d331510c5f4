`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int CYCLES = 3000;

  logic adc_clk = 0;
  logic seq_clk = 0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ical_top dut (
    .adc_clk(adc_clk), .adc_rst_n(1'b1), .adc_sample('0), .adc_chirp(1'b0),
    .cor_sample(), .cor_valid(), .cor_chirp(),
    .seq_clk(seq_clk), .seq_rst_n(1'b1),
    .seq_cmd_valid(1'b0), .seq_cmd_data('0), .seq_cmd_ready(),
    .seq_rsp_valid(), .seq_rsp_data(), .seq_rsp_ready(1'b0),
    .temp_code('0), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) adc_clk = ~adc_clk;
  always #(PERIOD / 2) seq_clk = ~seq_clk;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int unsigned lfsr [CHAINS];

  initial begin
    int flops;
    int total;
    int failures;

    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "FAIL +flops=N not given");
    foreach (lfsr[i])
      lfsr[i] = 32'h1234_5678 ^ (i * 32'h9e37_79b9);

    // shift: new bits at the falling edge, outputs read just before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge adc_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][cycle] = scan_out[i];
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        sent[i][cycle] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
    end

    // the output read at cycle c is the bit sent at cycle c - length
    total = 0;
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int length;
      length = 0;
      for (int candidate = 1; candidate < CYCLES / 2 && length == 0; candidate++) begin
        bit match;
        match = 1;
        for (int cycle = candidate; cycle < CYCLES && match; cycle++)
          if (seen[i][cycle] != sent[i][cycle - candidate])
            match = 0;
        if (match)
          length = candidate;
      end
      if (length == 0) begin
        $display("FAIL chain %0d: scan_out[%0d] never repeats scan_in[%0d] within %0d cycles", i, i, i, CYCLES / 2);
        failures++;
      end else begin
        $display("chain %0d length %0d", i, length);
      end
      total += length;
    end

    $display("flops on chains %0d, scan flops in netlist %0d", total, flops);
    if (failures == 0 && total != flops) begin
      $display("FAIL chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0)
      $display("PASS scan flush");
    $finish;
  end
endmodule
