module ical_lane
  import ical_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // west port bits of this sub-ADC, registered here (stage 0)
  input  logic [11:0]       sample,
  // registered adc_chirp and the swap strobe, both in the stage-0 cycle
  input  logic              chirp,
  input  logic              swap,

  // shadow set, loaded by the interpolator
  input  logic              shadow_load,
  input  logic [15:0]       shadow_offset,
  input  logic [15:0]       shadow_gain,
  input  logic [15:0]       shadow_skew,
  output logic              shadow_differs,

  // active set
  output logic [15:0]       active_offset,
  output logic [15:0]       active_gain,
  output logic [15:0]       active_skew,

  // lane exchange: own gain-corrected sample out, every lane's in
  output logic [15:0]       exchange_out,
  input  logic [3:0][15:0]  exchange_in,

  // east output register (stage 12)
  output logic [13:0]       cor,
  output logic              cor_valid,
  output logic              cor_chirp,
  output logic              saturated
);

endmodule
