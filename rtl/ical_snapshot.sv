module ical_snapshot (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  // chirp start and swap, stage-0 cycle
  input  logic              chirp,
  input  logic              swap,
  input  logic              set_changes,
  input  logic [3:0][15:0]  active_offset,
  input  logic [3:0][15:0]  active_gain,
  input  logic [3:0][15:0]  active_skew,
  input  logic [11:0]       temp,

  // corrected outputs (stage 12)
  input  logic [3:0][13:0]  cor,
  input  logic              cor_valid,

  // estimator read port
  input  logic              estimator_read,
  input  logic [8:0]        estimator_address,
  output logic [3:0][15:0]  estimator_data,
  input  logic              estimator_release,

  // completed capture and what was in use when it started
  output logic              capture_done,
  output logic [3:0][15:0]  saved_offset,
  output logic [3:0][15:0]  saved_gain,
  output logic [3:0][15:0]  saved_skew,
  output logic [11:0]       saved_temp,

  // status and counter events
  output logic              capture_busy,
  output logic              skip_event,
  output logic              discard_event
);

endmodule
