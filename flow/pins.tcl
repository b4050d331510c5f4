source flow/load.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# bands from the placed macros
set bands [macro_bands]
dict with bands {}
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# sample clock and reset at the southwest corner
place_pin -pin_name adc_clk -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + 10.0}]] -force_to_die_boundary
place_pin -pin_name adc_rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + 20.0}]] -force_to_die_boundary

# west edge: ADC samples along the lanes
set_io_pin_constraint -pin_names [concat [get_ports {adc_sample[*]}] [get_ports adc_chirp]] \
  -region [span left $south_band_top $north_band_bottom]

# east edge: corrected samples along the lanes
set_io_pin_constraint -pin_names [get_ports {cor_*}] -region [span right $south_band_top $north_band_bottom]

# north edge: sequencer link and temperature code, only between the table columns
set north_pins [get_ports {seq_* temp_code[*]}]
set_io_pin_constraint -pin_names $north_pins \
  -region [span top [expr {$table_west + $north_pin_inset}] [expr {$table_east - $north_pin_inset}]]

# south edge near the west: test ports
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] \
  -region [span bottom $core_x0 [expr {$core_x0 + $test_pin_span}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
