source flow/load.tcl
load_stage 3_pins

# every flop becomes its scan twin: SCE on scan_en, SCD on its own output until
# the chains are stitched by placement
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_fail "no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_cell} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop_cell"

save_stage 4_scan
