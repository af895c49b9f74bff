# ==============================================================================
# report_helpers.tcl : report tables, section checks and tree net helpers
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist counts
# ------------------------------------------------------------------------------
proc cell_counts {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 buffers 0 macros 0 cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[string match sg13g2_fill_* [$master getName]]} continue
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    dict incr counts cells
    if {[string match sg13g2_buf_* [$master getName]]} { dict incr counts buffers }
  }
  set core [$block getCoreArea]
  dict set counts core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $counts
}

proc utilization {counts} {
  return [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / [dict get $counts core_area]}]
}

# ------------------------------------------------------------------------------
# Report file
# ------------------------------------------------------------------------------
proc start_report {name} {
  set ::report [file join $::env(REPORTS_DIR) $name]
  close [open $::report w]
}

proc emit {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

proc title {text} {
  emit ""
  emit [string repeat = 78]
  emit $text
  emit [string repeat = 78]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Worst slack, total negative slack and endpoint counts of one path group
proc group_slack {group scene min_max} {
  set ends [find_timing_paths -path_delay $min_max -path_group [list $group] -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set worst [[lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $ends]]
}

proc slack_table {scene min_max} {
  emit [format "%-14s %10s %12s %10s %10s" group "WNS (ns)" "TNS (ns)" violating endpoints]
  foreach group [sta::path_group_names] {
    set figures [group_slack $group $scene $min_max]
    if {![llength $figures]} continue
    lassign $figures worst total failing count
    emit [format "%-14s %10s %12s %10d %10d" [string map {" " _} $group] [ns $worst] [ns $total] $failing $count]
  }
}

# ------------------------------------------------------------------------------
# Section check
# ------------------------------------------------------------------------------
# Every section must hold its own lines. expected is a list of section title,
# pattern and the number of lines of that section that the pattern matches.
proc check_sections {expected what} {
  set handle [open $::report]
  set lines  [split [read $handle] \n]
  close $handle

  # A title stands between two rules.
  set sections [dict create]
  set current ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=+$} $line] && [regexp {^=+$} [lindex $lines [expr {$index + 2}]]]} {
      set current [lindex $lines [expr {$index + 1}]]
      dict set sections $current {}
      incr index 2
    } elseif {$current ne "" && [string trim $line] ne ""} {
      dict lappend sections $current $line
    }
  }

  set missing {}
  foreach {section pattern count} $expected {
    set found 0
    if {[dict exists $sections $section]} {
      set found [llength [lsearch -all -regexp [dict get $sections $section] $pattern]]
    }
    if {$found != $count} {
      lappend missing "$section: $found lines match '$pattern', $count expected"
    }
  }
  if {[llength $missing]} {
    utl::error FLW 940 "$what incomplete: [join $missing {; }]."
  }
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# Arrival of the rising clock edge at a pin in one scene, midway between the
# early and the late arrival, in ns. Timing must be up to date.
proc pin_arrival {pin_name clock scene} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 964 "No pin $pin_name." }
  set time [vertex_arrival [lindex [$pin vertices] 0] $clock $scene]
  if {$time eq ""} { utl::error FLW 965 "No propagated $clock arrival at $pin_name in $scene." }
  return $time
}

# The same at a vertex; empty where the clock does not reach it.
proc vertex_arrival {vertex clock scene} {
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

# {clock {arrival ...}} of the rising edge at every register clock pin that a
# propagated clock reaches, in one scene. The SRAMs are left out.
proc register_arrivals {scene} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach clock {clk ring_clk} {
      set time [vertex_arrival $vertex $clock $scene]
      if {$time ne ""} { dict lappend found $clock $time }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Far loads of a tree net
# ------------------------------------------------------------------------------
# Items are {iterm x y distance} with the Manhattan distance from the driver.
# The far loads are those over half the reach away that lie within half the
# reach of the farthest load. A driver with loads on two opposite sides
# otherwise gets its repeater at the centre of both, which is the driver's
# own place, and further passes stack more repeaters there.
proc far_loads {placed} {
  set farthest [lindex [lsort -real -decreasing -index 3 $placed] 0]
  lassign $farthest iterm far_x far_y reach
  set far {}
  foreach item $placed {
    lassign $item iterm x y distance
    if {$distance > $reach / 2.0 && abs($x - $far_x) + abs($y - $far_y) < $reach / 2.0} { lappend far $item }
  }
  return $far
}
