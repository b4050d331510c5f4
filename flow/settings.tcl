# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set table_sram RM_IHPSG13_1P_64x64_c2_bm_bist
set snapshot_sram RM_IHPSG13_1P_512x16_c2_bm_bist
set macro_masters [list $table_sram $snapshot_sram]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
# extraction as sign-off runs it: the kit's OpenRCX rules and its cut resistances
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# run
set design_top ical_top
set build_dir $::env(FLOW_BUILD)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set func_sdc $::env(FLOW_SDC)

# cells
set flop_cell sg13g2_dfrbpq_1
set scan_flop_cell sg13g2_sdfrbpq_1
set hold_cell sg13g2_dlygate4sd3_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*_1
}

# floorplan size: cells and macros over the core at first placement
set utilization 0.52
set die_aspect 1.6
# the core that those gave the netlist of the RTL freeze; later netlists keep it
set core_outline {2160.48 1273.86}
# hold delays planned at the SRAM inputs
set planned_hold_cells 700
# die margin: the north and south edges carry the supply bars
set core_margin_x 10.08
set core_margin_y 45.36

# north band: two table columns flush with the west and east core edges
set table_channel 100.0
set slice_gap 10.0
set table_columns {
  west {u_table.u_slice_0 u_table.u_slice_1}
  east {u_table.u_slice_2 u_table.u_slice_3}
}
# least room between the columns for the sequencer interface and registers
set middle_strip_min 250.0

# south band: snapshot SRAMs side by side on the south edge, pins north
set snapshot_srams {u_snapshot.u_sram_0 u_snapshot.u_sram_1 u_snapshot.u_sram_2 u_snapshot.u_sram_3}
set snapshot_west_offset 200.0
set snapshot_spacing 20.0

# keep-out around every macro, and the band free of cells over the table pins
set macro_halo 4.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_reach 120.0
set north_pin_inset 20.0
set test_pin_span 200.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# placement
set place_density 0.60
# the adc_clk reset synchronizer stands this far inside the core from the adc_rst_n pin,
# or where the placer puts it when no inset is given
set reset_synchronizer_inset 20.0

# table channel mouths: the inner end of each channel, where the slices' nets meet the
# north strip, are kept free of spare clusters; the block's two lower ones are screened
# at global placement, to about a third of their area
set mouth_depth 170.0
set mouth_screens {1 3}
set mouth_screen_density 67
set channel_screens {1 3}
set channel_screen_density 42

# a slew bound for the flow's repairs, only on nets of setup paths near the worst; the
# window is wider at placement, whose slacks differ most from sign-off's
set slow_stage_slew 0.9
set slow_stage_window 2.0
set slow_stage_routed_window 1.5
# with routed buffers on, a pin over this bound within the routed window gets a buffer
# before it, halfway along its wire: sign-off reads such slews up to 13% above the flow's
# extraction, and a resize alone leaves a long wire round an SRAM over it. A layout turns
# them on where its sign-off finds such a stage; on the block they reroute enough other nets
# to cost its worst path some 0.04 ns
set slow_stage_routed_buffers 0
set slow_stage_routed_slew 0.85
set slow_stage_buffer sg13g2_buf_4

# the raw adc_rst_n net: its port buffer, and repeaters no farther apart than the segment,
# on a path that keeps the halo from every SRAM, found on a grid of this pitch
set closing_driver sg13g2_buf_16
set closing_repeater sg13g2_buf_16
set closing_segment 400.0
set closing_cluster 60.0
set closing_grid 10.0
set closing_halo 15.0

# ports: a buffer within this reach of every input pin
set port_buffer sg13g2_buf_4
set port_reach 50.0

# adc_clk reset: repeaters no farther apart than the segment from a root beside the
# synchronizer to a stage in each region, and a tree below each stage
set reset_root sg13g2_buf_16
set reset_repeater sg13g2_buf_16
set reset_segment 400.0
set reset_stage sg13g2_buf_16
set reset_region_size 64
set reset_leaf_buffer sg13g2_buf_4
set reset_fanout 8
# a trunk repeater drives few loads, which keeps each step short
set reset_tap_fanout 4

# power grid
set supply_volts 1.2
set peak_power_mw 60.0
set power_scale 1.25
set current_share 0.70
set rail_width 0.44
set core_strap_width 3.0
set core_strap_pitch 75.6
set core_strap_offset 18.9
set macro_strap_width 4.0
# Metal5 straps over the SRAM supply pins, by master and orientation:
# {net first pitch count} from the macro's lower edge
set macro_straps {
  RM_IHPSG13_1P_64x64_c2_bm_bist,R0 {
    VDD 3 12 3  VDD 48 9 2  VSS 9 12 3
  }
  RM_IHPSG13_1P_64x64_c2_bm_bist,MX {
    VDD 33.36 12 3  VDD 3.36 9 2  VSS 27.36 12 3
  }
  RM_IHPSG13_1P_512x16_c2_bm_bist,MX {
    VDD 155 12 3  VDD 5 24 6  VSS 17 24 8
  }
}
# taps on TopMetal1: north at 1/6, 1/2, 5/6 of the die width, south at 1/4, 3/4;
# each continues into the core as a strap of its own rail
set north_taps {0.1667 0.5 0.8333}
set south_taps {0.25 0.75}
set tap_offset 15.0
set tap_width 20.0
set tap_depth 8.0
set tap_strap_width 6.0
set tap_strap_clearance 20.0
set channel_strap_inset 5.5
# edge bars on Metal5 under the TopMetal1 straps, so that a strap crosses the other
# rail's bar without a jumper; at most 30 um wide, where Metal5 needs slits
set bar_layer Metal5
set bar_width 16.0
set bar_gap 2.0
set bar_edge 10.0
set stub_width 6.0
set outboard_net VSS
set inboard_net VDD

# scan chains: eight on adc_clk, the last one on seq_clk, stitched by placement
set adc_chains 8
set seq_chain 8
set chain_buffer sg13g2_buf_2
set synchronizer_first_stage *stage1_q*

# spare cells: a cluster for each tile of the core with enough logic in it
set spare_tile 200.0
set spare_tile_min_cells 150
set spare_row_width 25.0
set spare_seq_clusters 2
# a tile with fewer cells gets a cluster too when its cells lie farther from every other
set spare_reach 450.0
set spare_tie_fanout 8
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_xor2_1 1
  sg13g2_inv_2 2
  sg13g2_buf_4 2
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
}

# adc_clk trunk: buffers from the southwest corner to a tap in the middle of
# the core, then one tap for each region, the tree builder below the taps
set trunk_buffer sg13g2_buf_16
set trunk_step 350.0
set trunk_corner_x 40.0
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_8
set tree_cluster_size 8
set tree_max_skew 0.3
set south_channel 60.0
set balance_buffer sg13g2_buf_4
set balance_step 0.12
set balance_rounds 3
set clock_balance_estimate placement
set table_regions_by_slice 0

# hold: repaired with the slow corner loaded, SRAM inputs need about 0.75 ns there
set hold_margin 0.1
# on the global routes, margins for the sign-off extraction, which reads slower
# at the slow corner and faster at the fast one
set routed_setup_margin 0.3
set routed_hold_margin 0.15
# after routing, on the extracted wires; sign-off reads the slow corner with its maximum
# RC, up to 0.3 ns slower on the worst paths (0.14 ns on the derivative's lane 2 multiply
# in revision B), so the margin clears the 0.5 ns of setup slack that each release keeps
set extracted_setup_margin 0.75
set extracted_hold_margin 0.1
# sign-off reads slews some 11% and up to about 20% above this extraction; at 10% one scan
# input of the derivative read 1.206 ns against the 1.2 ns limit
set extracted_limit_margin 15
set extracted_rounds 2

# decap: at most this share of the gaps in a region, none near a macro
set decap_share 0.6
set decap_macro_clearance 10.0
set decap_trunk_reach 15.0
set decap_bar_rows 1

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# a layout variant overrides some of the above; a speed grade has the block's layout
if {[info exists ::env(FLOW_VARIANT)] && [file exists flow/variant_$::env(FLOW_VARIANT).tcl]} {
  source flow/variant_$::env(FLOW_VARIANT).tcl
}
