module ical_seq_link (
  // sequencer side
  input  logic              seq_clk,
  input  logic              seq_rst_n,
  input  logic              seq_cmd_valid,
  output logic              seq_cmd_ready,
  input  logic [31:0]       seq_cmd_data,
  output logic              seq_rsp_valid,
  input  logic              seq_rsp_ready,
  output logic [31:0]       seq_rsp_data,

  // sample-clock side
  input  logic              adc_clk,
  input  logic              adc_rst_n,
  output logic              link_clear,
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic [31:0]       cmd_data,
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [31:0]       rsp_data
);

endmodule
