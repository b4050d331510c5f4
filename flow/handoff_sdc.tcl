# constraints of one mode for the chip, with every port delay against a named register
# clock pin, from the routed block and its sign-off parasitics
source flow/load.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set constraints [setting HANDOFF_CONSTRAINTS $func_sdc]
set routed [setting HANDOFF_ROUTED $build_dir/14_route_repair.odb]
set parasitics [setting HANDOFF_PARASITICS build/signoff/$design_top/parasitics]
set handoff [setting HANDOFF_DIR $build_dir/handoff]
set mode_name [file rootname [file tail $constraints]]
set clock_sdc $build_dir/reports/${mode_name}_clocks.sdc
foreach input [list $routed $constraints] {
  if {![file readable $input]} {
    flow_fail "no $input: the hand-off constraints need the routed block and its constraints"
  }
}
file mkdir $handoff [file dirname $clock_sdc]

read_libraries
read_db $routed

# the helper's reference points
set handle [open $constraints]
set text [read $handle]
close $handle
set helper {^[ \t]*source[ \t]+\S*/sdc\.tcl[ \t]*\n}
set choice {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*\n}
set references {}
foreach {- name clock} [regexp -all -inline -line $choice $text] {
  dict set references $name $clock
}
if {![dict size $references]} {
  flow_fail "$constraints takes no reference point from at_mean_arrival"
}

# clocks, cases and loads first, with each delay at its clock's edge
set plain $text
regsub -all -line $helper $plain {} plain
regsub -all -line $choice $plain "set \\1 {-clock \\2}\n" plain
if {[regexp -line {^.*\m(source|at_mean_arrival|mean_clock_arrival)\M.*$} $plain line]} {
  flow_fail "$constraints uses the helper further: $line"
}
set handle [open $clock_sdc w]
puts -nonewline $handle $plain
close $handle
read_checked_sdc $clock_sdc
set_propagated_clock [all_clocks]
dict for {corner corner_name} $corners {
  set spef $parasitics/$corner_name.spef
  if {![file readable $spef]} {
    flow_fail "no $spef: the hand-off constraints need the sign-off parasitics"
  }
  read_spef -corner $corner $spef
}

# Each register's arrival is taken midway between early and late, as sign-off does, and
# macros, clock gates and dividers are no sinks of the tree.
proc arrivals {clock} {
  global corners
  set found {}
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} continue
    foreach corner [dict keys $corners] {
      with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $report]
      if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
        flow_fail "no arrival of $clock at [get_full_name $pin] at $corner"
      }
      dict set found [get_full_name $pin] $corner [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# One pin serves every corner, because a chip team times all corners against one file:
# the register whose largest distance from its clock's mean over the corners is least.
set notes {}
set words {}
dict for {name clock} $references {
  set found [arrivals $clock]
  if {![dict size $found]} {
    flow_fail "$clock reaches no register on a rising edge"
  }
  set means {}
  foreach corner [dict keys $corners] {
    set sum 0.0
    dict for {pin times} $found {
      set sum [expr {$sum + [dict get $times $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $found]}]
  }
  set ranked {}
  dict for {pin times} $found {
    set off 0.0
    dict for {corner time} $times {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
  set at {}
  dict for {corner corner_name} $corners {
    set time [dict get $found $pin $corner]
    set mean [dict get $means $corner]
    lappend at [format "%s %.4f ns, mean %.4f ns, %+.1f ps" $corner_name $time $mean [expr {1000 * ($time - $mean)}]]
  }
  append notes "# $clock at $pin ([dict size $found] registers)\n#   [join $at "\n#   "]\n"
  dict set words $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
  puts "reference: $clock at $pin, [join $at {; }]"
}

# the constraints with the reference pins written out
set lead "# port delays count from the clock's arrival at one register clock pin, the one whose\n"
append lead "# arrival lies nearest the mean of its clock's registers at each corner below\n"
regexp -line -indices $helper $text span
set text [string replace $text {*}$span $lead$notes]
regsub -all -line $choice $text {} text
dict for {name clock} $references {
  set text [string map [list "{*}\$$name " "[dict get $words $name] "] $text]
}
if {[regexp -line {^.*(\m(source|at_mean_arrival|mean_clock_arrival)\M|\{\*\}).*$} $text line]} {
  flow_fail "the hand-off constraints still use the helper: $line"
}
set sdc $handoff/[file tail $constraints]
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
puts "hand-off constraints: $sdc"
