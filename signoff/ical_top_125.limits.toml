kind = "block"
kit = "ihp-sg13g2"

# ceiling on the planned size: twice the estimate of about 31,000 cells
cells = 62000

[limits]
# 2% per rail at 1.25 times the peak-workload power; a static drop is linear in current, so 1.6% at that power itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 125 MHz speed grade: sample and sequencer clocks in the functional mode
[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["seq_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

# scan shift drives both clock ports at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# west edge: the ADC abuts
[[timing.port]]
name = ["adc_sample*", "adc_chirp"]
modes = ["func"]
input_ns = [0.0, 3.4]

# east edge: toward the decimation filters
[[timing.port]]
name = ["cor_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20.0

# north edge: sequencer link on its own clock
[[timing.port]]
name = ["seq_cmd_*", "seq_rsp_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# north edge: temperature code from across the die
[[timing.port]]
name = ["temp_code*"]
modes = ["func"]
input_ns = [0.0, 4.6]

# scan ports in the functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput: four corrected samples each sample-clock cycle, 500 MS/s
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "aggregate_msps"
value = "bench_samples_per_cycle * 1000.0 / period_adc_clk_ns"
min = 500.0

# ADC input to corrected output
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# blind estimator, per snapshot
[[goal]]
figure = "bench_max_estimator_cycles"
max = 3499

# outline fixed at RTL freeze: 2,180.64 x 1,364.58 um, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2976000
