module ical_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register port
  input  logic              reg_write,
  input  logic              reg_read,
  input  logic [7:0]        reg_address,
  input  logic [15:0]       reg_write_data,
  output logic [15:0]       reg_read_data,

  // control
  output logic              snapshot_enable,
  output logic              fold_enable,

  // status
  input  logic              init_busy,
  input  logic              shadow_ready,
  input  logic              capture_busy,
  input  logic              estimator_busy,
  input  logic [11:0]       temp,

  // counter events
  input  logic              capture_done,
  input  logic              skip_event,
  input  logic              discard_event,
  input  logic              fold_done,
  input  logic              packet_error,
  input  logic              saturation_event,

  // last estimate
  input  logic              estimate_done,
  input  logic              estimate_valid,
  input  logic [15:0]       estimate_cycles,
  input  logic [3:0][15:0]  residual_offset,
  input  logic [3:0][15:0]  residual_gain,
  input  logic [3:0][15:0]  residual_skew,

  // active set
  input  logic [3:0][15:0]  active_offset,
  input  logic [3:0][15:0]  active_gain,
  input  logic [3:0][15:0]  active_skew
);

endmodule
