module ical_estimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fold_enable,

  // completed capture
  input  logic              start,
  input  logic [3:0][15:0]  saved_offset,
  input  logic [3:0][15:0]  saved_gain,
  input  logic [3:0][15:0]  saved_skew,
  input  logic [11:0]       saved_temp,

  // snapshot memories
  output logic              memory_read,
  output logic [8:0]        memory_address,
  input  logic [3:0][15:0]  memory_data,
  output logic              memory_release,

  // fold request to the table
  output logic              fold_request,
  output logic [6:0]        fold_bin,
  output logic              fold_valid,
  output logic [3:0][15:0]  fold_applied_offset,
  output logic [3:0][15:0]  fold_applied_gain,
  output logic [3:0][15:0]  fold_applied_skew,
  output logic [3:0][15:0]  fold_residual_offset,
  output logic [3:0][15:0]  fold_residual_gain,
  output logic [3:0][15:0]  fold_residual_skew,
  input  logic              fold_done,

  // results for the registers
  output logic              busy,
  output logic              estimate_done,
  output logic              estimate_valid,
  output logic [15:0]       estimate_cycles,
  output logic [3:0][15:0]  residual_offset,
  output logic [3:0][15:0]  residual_gain,
  output logic [3:0][15:0]  residual_skew
);

endmodule
