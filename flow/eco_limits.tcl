# ==============================================================================
# eco_limits.tcl : ECO round with complete limit violator lists
# ==============================================================================

# OpenSTA's report_check_types -violators left out place15501/X at 300.89 fF
# against its 300 fF limit, while the same report without the flag named that
# pin as the worst and VIOLATED. The ECO reads the violators of slew,
# capacitance and fanout from that report, so here the flag is replaced by a
# listing of every pin, from which the ECO takes only the VIOLATED lines.
rename report_check_types report_check_types_listed

proc report_check_types {args} {
  set at [lsearch -exact $args -violators]
  if {$at >= 0} {
    set args [concat [lreplace $args $at $at] -max_count 1000000]
  }
  report_check_types_listed {*}$args
}

# On a routed design repair_timing switches to parasitics from the
# incremental global router, and in run 020 that router crashed in this
# round (segmentation fault in its list of changed nets, at the first pin
# swap or resize). The switch is refused here, so the changed nets keep their
# Steiner estimate until the route session routes them.
rename ::est::set_parasitics_src ::est::set_parasitics_src_native
proc ::est::set_parasitics_src {source} {
  if {$source ne "detailed_routing"} { ::est::set_parasitics_src_native $source }
}

# A load over its slew limit at the far end of a long routed net gains
# nothing from a stronger driver beside the driver. In run 024 the third to
# fifth rounds each put the ECO's drive 8 buffer beside the driver of the net
# of LAT_0 and LAT_2 A_DIN[17], whose loads lie up to 670 um away, and both
# pins stayed at 0.65 ns against their 0.595 ns limit. Here that buffer
# stands beside the cell load nearest the centre of the net's loads, where it
# drives only the wires among them, unless that centre is within 100 um of
# the driver.
rename insert_buffer insert_buffer_beside

proc insert_buffer {args} {
  set name_at     [lsearch -exact $args -buffer_name]
  set net_at      [lsearch -exact $args -net]
  set location_at [lsearch -exact $args -location]
  if {$name_at < 0 || $net_at < 0 || $location_at < 0
      || ![string match eco_*_drive* [lindex $args [expr {$name_at + 1}]]]} {
    return [insert_buffer_beside {*}$args]
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet [lindex $args [expr {$net_at + 1}]]]
  set loads {}
  set driver_x 0
  set driver_y 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {[$iterm isOutputSignal]} {
      set driver_x $x
      set driver_y $y
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] == 0} {
    return [insert_buffer_beside {*}$args]
  }

  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads])}]
  if {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu) <= 100.0} {
    return [insert_buffer_beside {*}$args]
  }

  set nearest  ""
  set distance 0
  foreach load $loads {
    lassign $load iterm x y
    if {![string match CORE* [[[$iterm getInst] getMaster] getType]]} continue
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest  [list $x $y]
      set distance $d
    }
  }
  if {$nearest eq ""} {
    return [insert_buffer_beside {*}$args]
  }

  lassign $nearest x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "Drive buffer of [$net getName] placed at its loads, $location um"
  lset args [expr {$location_at + 1}] $location
  return [insert_buffer_beside {*}$args]
}

source [file join [file dirname [info script]] eco.tcl]
