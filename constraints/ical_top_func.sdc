# sample and sequencer clocks
set adc_period 8.5106
set seq_period 12.5

create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name seq_clk -period $seq_period [get_ports seq_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds test_mode and scan_en low, so the scan muxes, clock-gate
# test enables and reset bypasses are timed in their functional state only
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports cor_*]

# slew limit on every net; the library's tables step from 1.263 to 2.507 ns, and the
# limit keeps 5% below that index for the sign-off extraction's heavier wires
set_max_transition 1.2 [current_design]

source /opt/signoff/sdc.tcl
set adc [at_mean_arrival adc_clk]
set seq [at_mean_arrival seq_clk]

# west edge, ADC samples
set adc_inputs [get_ports {adc_sample[*] adc_chirp}]
set_input_delay {*}$adc -max 3.4 $adc_inputs
set_input_delay {*}$adc -min 0.0 $adc_inputs

# east edge, corrected samples
set cor_outputs [get_ports {cor_sample[*] cor_valid cor_chirp}]
set_output_delay {*}$adc -max 4.3 $cor_outputs
set_output_delay {*}$adc -min 0.0 $cor_outputs

# north edge, temperature code
set_input_delay {*}$adc -max 4.6 [get_ports {temp_code[*]}]
set_input_delay {*}$adc -min 0.0 [get_ports {temp_code[*]}]

# north edge, sequencer link
set seq_inputs [get_ports {seq_cmd_valid seq_cmd_data[*] seq_rsp_ready}]
set seq_outputs [get_ports {seq_cmd_ready seq_rsp_valid seq_rsp_data[*]}]
set_input_delay {*}$seq -max 5.6 $seq_inputs
set_input_delay {*}$seq -min 0.0 $seq_inputs
set_output_delay {*}$seq -max 5.6 $seq_outputs
set_output_delay {*}$seq -min 0.0 $seq_outputs

# south edge, test ports; chain 8 shifts on seq_clk, the others on adc_clk
set adc_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set adc_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$adc -max [expr {0.4 * $adc_period}] $adc_test_inputs
set_input_delay {*}$adc -min 0.0 $adc_test_inputs
set_output_delay {*}$adc -max [expr {0.4 * $adc_period}] $adc_test_outputs
set_output_delay {*}$adc -min 0.0 $adc_test_outputs
set_input_delay {*}$seq -max [expr {0.4 * $seq_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$seq -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$seq -max [expr {0.4 * $seq_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$seq -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
set reset_bound [expr {0.5 * $adc_period}]

# adc_rst_n is asserted at any time and released through its own synchronizer;
# bound its wire to the synchronizer and the other domain's reset copy, no hold
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# seq_rst_n is asserted at any time and released through its own synchronizer;
# bound its wire to the synchronizer and the other domain's reset copy, no hold
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports seq_rst_n]
set_false_path -hold -from [get_ports seq_rst_n]

# crossings between the unrelated clocks
set crossing_bound [expr {min($adc_period, $seq_period)}]

# adc_clk to seq_clk: response FIFO words and write pointer, read pointer of the
# command FIFO and the reset copies; each passes a two-stage synchronizer or is
# read only after one, so hold is meaningless and the skew between bits is kept
# under one sample-clock period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks seq_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks seq_clk]

# seq_clk to adc_clk: command FIFO words and write pointer, read pointer of the
# response FIFO and the reset copies, synchronized as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks seq_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks seq_clk] -to [get_clocks adc_clk]
