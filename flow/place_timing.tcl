# ==============================================================================
# place_timing.tcl : setup repair and timing report after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set_thread_count $::env(PLACE_TIMING_THREADS)
set_dont_use $::env(DONT_USE_CELLS)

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
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    dict incr counts cells
    if {[string match sg13g2_buf_* [$master getName]]} { dict incr counts buffers }
  }
  set core [$block getCoreArea]
  dict set counts core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $counts
}

set before [cell_counts]

# ------------------------------------------------------------------------------
# Repair at the placement estimate
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design_helper

estimate_parasitics -placement
repair_timing_helper -setup

# ------------------------------------------------------------------------------
# Rebuffer chains
# ------------------------------------------------------------------------------
# repair_timing of this release stacks rebuffer cells in series on one spot
# (36 buf_1 in a row, 3.6 ns, on a lattice product path). Every rebuffer cell
# that drives only another one is removed, and a second pass repairs without
# new buffers so that no chain forms again.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set loads  [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && ![llength [$output getBTerms]] &&
      [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    lappend chained [$inst getName]
  }
}

# remove_buffers with no argument strips every buffer, so the list is checked.
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}

detailed_placement
check_placement
estimate_parasitics -placement

set after [cell_counts]

# ------------------------------------------------------------------------------
# Report helpers
# ------------------------------------------------------------------------------
set ::report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
close [open $::report w]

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
# Report sections
# ------------------------------------------------------------------------------
title "Setup by path group, slow corner"
slack_table slow max

title "Worst clk endpoints, slow corner"
report_checks -path_delay max -path_group clk -scenes slow -group_path_count 20 \
  -endpoint_path_count 1 -format end >> $::report

title "Worst clk paths, slow corner"
report_checks -path_delay max -path_group clk -scenes slow -group_path_count 3 \
  -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $::report

title "Hold by path group, fast corner"
slack_table fast min

title "Size after repair"
emit [format "%-34s %10s %10s" item placed repaired]
foreach {key label} {cells "standard cells" buffers "buffers" macros "macros"} {
  emit [format "%-34s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
emit [format "%-34s %10s %10d" "chained rebuffer cells removed" - [llength $chained]]
foreach {key label} {cell_area "standard cell area (um2)" macro_area "macro area (um2)"} {
  emit [format "%-34s %10.0f %10.0f" $label [dict get $before $key] [dict get $after $key]]
}
set utilization {}
foreach counts [list $before $after] {
  lappend utilization [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / [dict get $counts core_area]}]
}
emit [format "%-34s %10.2f %10.2f" "utilization (%)" {*}$utilization]

# ------------------------------------------------------------------------------
# Section check
# ------------------------------------------------------------------------------
# Every section must hold its own lines, and the group tables their groups.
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

# Each pattern must match exactly the given number of lines of its section.
set expected {
  {Setup by path group, slow corner} {^clk +-?[0-9.]+ }                1
  {Setup by path group, slow corner} {^ring_clk +-?[0-9.]+ }           1
  {Worst clk endpoints, slow corner} {[(](MET|VIOLATED)[)]$}          20
  {Worst clk paths, slow corner}     {slack [(](MET|VIOLATED)[)]$}     3
  {Hold by path group, fast corner}  {^clk +-?[0-9.]+ }                1
  {Hold by path group, fast corner}  {^ring_clk +-?[0-9.]+ }           1
  {Size after repair}                {^standard cells +[0-9]+ +[0-9]+$} 1
  {Size after repair}                {^utilization .* [0-9.]+$}         1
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
  utl::error FLW 940 "Placement timing report incomplete: [join $missing {; }]."
}

write_db $::env(RESULTS_DIR)/3_place_timing.odb
puts "Placement timing report: $::report"
