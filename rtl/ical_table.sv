module ical_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // initialization after reset
  output logic              init_busy,
  output logic              init_done,

  // fold of an estimate
  input  logic              fold_request,
  input  logic [6:0]        fold_bin,
  input  logic              fold_valid,
  input  logic [3:0][15:0]  fold_applied_offset,
  input  logic [3:0][15:0]  fold_applied_gain,
  input  logic [3:0][15:0]  fold_applied_skew,
  input  logic [3:0][15:0]  fold_residual_offset,
  input  logic [3:0][15:0]  fold_residual_gain,
  input  logic [3:0][15:0]  fold_residual_skew,
  output logic              fold_done,

  // blend for the interpolator
  input  logic              blend_request,
  input  logic [11:0]       blend_code,
  output logic              blend_done,
  output logic [3:0][15:0]  blend_offset,
  output logic [3:0][15:0]  blend_gain,
  output logic [3:0][15:0]  blend_skew,

  // sequencer preload and readback, one whole word
  input  logic              access_request,
  input  logic              access_write,
  input  logic [1:0]        access_sub_adc,
  input  logic [6:0]        access_bin,
  input  logic [63:0]       access_write_data,
  output logic              access_done,
  output logic [63:0]       access_read_data
);

endmodule
