# gatesyn script: flat synthesis of the block at the slow corner
# argv: top, output folder, SDC, then the source files
lassign $argv top out sdc
set sources [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# libraries: cells first, since the first file sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# the layout estimate takes its wires from the LEF, not the wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# cells the kit bars, plus every flop without a scan twin of one size: the layout
# swaps each sg13g2_dfrbpq_1 for sg13g2_sdfrbpq_1; sg13g2_slgcp_1 stands only
# where the clock-gate wrapper instantiates it
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, so the sign-off check against the RTL pairs them
# by name; no register holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also one that is always enabled
set_dont_touch [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]

file mkdir $out
synthesize -stages $out/stages
report_results
stat > $out/cells.txt
write_netlist $out/$top.v
write_register_record $out/registers.txt
