# report-driven checks that stop the flow

proc flow_fail {what} {
  puts "FLOW CHECK FAILED: $what"
  error "flow check failed: $what"
}

# every name in the constraints has to match an object
proc read_checked_sdc {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
  if {[llength $unmatched]} {
    flow_fail "[llength $unmatched] constraints in $file match nothing: [join $unmatched {; }]"
  }
}

# every endpoint is timed
proc check_unconstrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
  puts -nonewline $report
  # the timer words one endpoint and many alike, and names an unclocked register pin
  if {[regexp -nocase {unconstrained endpoint|unclocked register|no clock} $report]} {
    flow_fail "unconstrained or unclocked endpoints, see above"
  }
}

# macros fixed, R0 or MX, on the manufacturing grid, inside the core, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} {
    flow_fail "illegal macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 5}] legal"
}

# every supply pin of every instance is on its net, and each net has block pins;
# with grid, the net's shapes and the legal cells' pins are joined as well
proc check_supplies {nets {grid 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        if {[llength $faults] > 20} break
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    if {![llength [$net getBTerms]]} {
      lappend faults "$name has no block pins"
    }
    if {$grid && [catch {check_power_grid -net $name} message]} {
      lappend faults "$name: $message"
    }
  }
  if {[llength $faults]} {
    flow_fail "supplies: [join [lrange $faults 0 20] {; }]"
  }
  puts "supplies: [join $nets { }] connected"
}
