module ical_packet (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_clear,

  // command and response words
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [31:0]       cmd_data,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [31:0]       rsp_data,

  // register port
  output logic              reg_write,
  output logic              reg_read,
  output logic [7:0]        reg_address,
  output logic [15:0]       reg_write_data,
  input  logic [15:0]       reg_read_data,

  // table port
  output logic              access_request,
  output logic              access_write,
  output logic [1:0]        access_sub_adc,
  output logic [6:0]        access_bin,
  output logic [63:0]       access_write_data,
  input  logic              access_done,
  input  logic [63:0]       access_read_data,

  // events
  output logic              preload_done,
  output logic              packet_error
);

endmodule
