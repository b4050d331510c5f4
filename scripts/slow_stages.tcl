# every pin over a slew limit that lies on a setup path within a window of the worst,
# from a sign-off run's layout and parasitics with one mode's hand-off constraints
set run $::env(SLOW_STAGES_RUN)
set mode $::env(SLOW_STAGES_MODE)
set constraints $::env(SLOW_STAGES_SDC)
set corner [expr {[info exists ::env(SLOW_STAGES_CORNER)] ? $::env(SLOW_STAGES_CORNER) : "slow_1p08V_125C"}]
set limit [expr {[info exists ::env(SLOW_STAGES_SLEW)] ? $::env(SLOW_STAGES_SLEW) : 1.0}]
set window [expr {[info exists ::env(SLOW_STAGES_WINDOW)] ? $::env(SLOW_STAGES_WINDOW) : 1.0}]
set timing $run/timing/$mode/$corner

# the libraries that sign-off read
set handle [open $timing/sta.tcl]
set script [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script -> libraries]} {
  puts "SLOW_STAGES FAIL no library list in $timing/sta.tcl"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
read_sdc $constraints
set_propagated_clock [all_clocks]

with_output_to_variable report { report_worst_slack -max -digits 4 }
if {![regexp {worst slack max (-?[0-9.]+)} $report -> worst]} {
  puts "SLOW_STAGES FAIL no worst slack"
  exit 1
}
puts "SLOW_STAGES worst $worst ns"


# pins over the limit, then the worst setup path through each
set_max_transition $limit [current_design]
with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
set pins {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
    lappend pins $pin $slew
  }
}
puts "SLOW_STAGES [expr {[llength $pins] / 2}] pins over $limit ns"
set near 0
foreach {pin slew} $pins {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    set found [get_ports -quiet $pin]
  }
  if {![llength $found]} {
    puts "SLOW_STAGES FAIL $pin not found"
    exit 1
  }
  set paths [find_timing_paths -through $found -path_delay max -group_path_count 1]
  if {![llength $paths]} continue
  set slack [get_property [lindex $paths 0] slack]
  if {$slack <= $worst + $window} {
    incr near
    set path [lindex $paths 0]
    puts [format "SLOW_STAGES near %s slew %.3f ns, path slack %.4f ns, %s -> %s" $pin $slew $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "SLOW_STAGES $near pins over $limit ns on paths within $window ns of the worst"
if {$near} {
  puts "SLOW_STAGES FAIL"
  exit 1
}
puts "SLOW_STAGES PASS"
