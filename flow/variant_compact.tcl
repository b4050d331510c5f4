# compact: the same netlist on the least 1.6:1 outline that closes
set utilization 0.66
set core_outline {1924.80 1126.44}
set place_density 0.70
set table_channel 190.0
# its channels have nearly twice the block's horizontal tracks, and its reset synchronizer
# found its place without help
set mouth_screens {}
set channel_screens {}
set reset_synchronizer_inset ""
# lane logic in the table columns gets trees that detour round the SRAMs
set clock_balance_estimate global_route
set table_regions_by_slice 1
# its eight clock regions lengthen the trunk, whose decap within 15 um had every gap filled
# at 1.5 times the trunk's switched capacitance
set decap_trunk_reach 20.0
