module ical_interp (
  input  logic              clk,
  input  logic              rst_n,

  // start events
  input  logic              chirp,
  input  logic              init_done,
  input  logic              preload_done,
  input  logic [11:0]       temp,

  // blend in the table slices
  output logic              blend_request,
  output logic [11:0]       blend_code,
  input  logic              blend_done,

  // shadow set handshake with the lanes
  output logic              shadow_load,
  output logic              shadow_ready,
  input  logic              swap,
  output logic              busy
);

endmodule
