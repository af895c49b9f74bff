# ==============================================================================
# eco.tcl : post-route repair in one mode, and the ECO route
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/report_helpers.tcl

set started [clock seconds]
set modes   {func shift mbist}
set mode    $::env(ECO_MODE)
set route   [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
set base    [file join $::env(WORK_HOME) results $::env(PLATFORM) $::env(DESIGN_NICKNAME) base]

# The first func session starts the report. Each session reads the database
# of the one before, the first one that of the clock trim, and later sessions
# add their sections to the report.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$base/6_final.odb"}]
if {$mode eq "func" && !$route} {
  start_report 6_eco.rpt
} else {
  set ::report [file join $::env(REPORTS_DIR) 6_eco.rpt]
  if {![file exists $::report]} { utl::error FLW 970 "No report $::report from the sessions before." }
}
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$base/6_final.spef"}]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
read_db $source
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(FASTROUTE_TCL)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Fill comes out first. Removed later, it would leave the estimator with
# stale supply nets (EST-0104) when repair starts.
remove_fillers

# Every net first gets a Steiner estimate, which also attaches the estimator
# to the block for the nets that repair changes. The extraction then replaces
# it on every net that it holds.
estimate_parasitics -placement

# Sign-off reads the one extraction with its capacitance unit scaled to 1.12
# at the slow corner and 0.88 at the fast one. Read unscaled, the slow corner
# showed 0.67 ns less setup miss than sign-off on the same layout. Each
# corner therefore reads a copy with sign-off's unit.
set capacitance_unit {slow 1.12 fast 0.88}
set handle [open $spef]
set text   [read $handle]
close $handle
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT @ PF" text] != 1} {
  utl::error FLW 975 "$spef does not give its capacitance as *C_UNIT 1 PF."
}
foreach corner $::env(CORNERS) {
  set copy [file join $::env(OBJECTS_DIR) 6_eco_$corner.spef]
  set handle [open $copy w]
  puts -nonewline $handle [string map [list "*C_UNIT @ PF" "*C_UNIT [dict get $capacitance_unit $corner] PF"] $text]
  close $handle
  read_spef -corner $corner $copy
}
unset text

# Nets that an earlier session changed have lost their wires, and the SPEF
# holds their old pins, so they go back to the Steiner estimate. Its via
# resistance needs the routing layers of the global route settings.
proc estimate_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { utl::error FLW 971 "No timing net for [$net getName]." }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  return $count
}
set unrouted [estimate_unrouted]
puts "Nets without wires, estimated: $unrouted"

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The kit's fanout limit. The mode constraints leave it to the Liberty
# default, which repair_design does not honour.
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Clock trees kept
# ------------------------------------------------------------------------------
# Clock nets and the cells that only the clock reaches are held, which
# covers the register trees, the clock gate trim, the ring clock chain and
# the SRAM clock branch. Registers and clock gates are not held, because the
# resizer stops (RSZ-3006) when it must buffer ahead of a held load. Their
# families are barred from resizing instead, so that no clock pin changes.
# The platform already bars the clock gates.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} continue
    set clock_only 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} { set clock_only 0 }
    }
    if {$clock_only} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

set families {}
foreach cell [all_registers -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {![$master isBlock]} { dict set families [regsub {_[0-9]+$} [$master getName] {}]_* 1 }
}
set_dont_use [dict keys $families]
puts "Held: [llength $held] clock nets and cells; barred from resizing: [dict keys $families]"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc worst_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { utl::error FLW 972 "No $side path at the $corner corner." }
  return [ns [[lindex $paths 0] slack]]
}

proc violations {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}

proc mode_figures {heading} {
  title $heading
  emit [format "%-8s %10s %10s %8s %12s %8s" corner "setup (ns)" "hold (ns)" slew capacitance fanout]
  foreach corner $::env(CORNERS) {
    emit [format "%-8s %10s %10s %8d %12d %8d" $corner [worst_slack $corner max] [worst_slack $corner min] \
      [violations -max_slew $corner] [violations -max_capacitance $corner] [violations -max_fanout $corner]]
  }
}

set stage [expr {$route ? "$mode recheck" : $mode}]
mode_figures "Mode $stage, before repair"

# ------------------------------------------------------------------------------
# Netlist and placement before repair
# ------------------------------------------------------------------------------
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places_before [cell_places]
set pins_before   [net_pins]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The incremental global route of this release stopped repair here with
# GRT-0703 (no segment at a pin position) once a cell on a routed net was
# resized. The mode sessions therefore change the netlist without it, and
# the route session runs one global route over every net before the router.

repair_design_helper

# A buffer that repair_design adds drives a net that no router has seen. In
# run 016 one drive 2 fanout buffer of the BIST port enables read 0.27 ns at
# its Steiner estimate and drove 599 fF once routed round the banks, and
# setup missed by 0.31 ns in a round that could not see it. Every new buffer
# whose net spans over 400 um (half perimeter) is therefore a drive 8 buffer.
proc upsize_wide_buffers {before} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set wide  [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 400.0} continue
    $inst swapMaster $wide
    incr count
  }
  return $count
}
set upsized [upsize_wide_buffers $places_before]
puts "New buffers on nets over 400 um made drive 8: $upsized"
estimate_unrouted

# A driver that repair leaves over its slew or capacitance limit sees a
# routed detour that the Steiner model of its net does not show. Each gets
# a drive 8 buffer beside it, which then drives the long wire.
proc buffer_overloaded_nets {prefix} {
  set block [ord::get_db_block]
  set nets  {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    foreach line [split [sta::redirect_string_end] \n] {
      if {![string match *(VIOLATED) $line]} continue
      if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        utl::error FLW 974 "Unparsed line of the limit report: $line"
      }
      set sta_pin [sta::find_pin $pin]
      if {$sta_pin eq "NULL" || [$sta_pin net] eq "NULL"} continue
      set net [sta::sta_to_db_net [$sta_pin net]]
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} continue
    lassign [$driver getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}
set overloaded [buffer_overloaded_nets eco_${mode}_drive]
puts "Drive 8 buffers after overloaded drivers: $overloaded"

repair_timing_helper -setup
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set chained [remove_rebuffer_chains]
if {[llength $chained]} {
  repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------
set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed 0
foreach name [dict keys $places_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[$inst getName] in $added || [$inst getName] in $resized} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------
set places_after [cell_places]
set pins_after   [net_pins]
set changed_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set changed_cells $name 1
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {!$touched} continue
  if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
    utl::error FLW 973 "Clock net $name was changed by repair."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}

estimate_unrouted

mode_figures "Mode $stage, after repair"

title "Mode $stage, changes"
emit [format "%-24s %8d" "cells added" [llength $added]]
emit [format "%-24s %8d" "of them drive 8 buffers" $overloaded]
emit [format "%-24s %8d" "wide nets, drive 8" $upsized]
emit [format "%-24s %8d" "cells resized" [llength $resized]]
emit [format "%-24s %8d" "cells removed" $removed]
emit [format "%-24s %8d" "rebuffer chain cells undone" [llength $chained]]
emit [format "%-24s %8d" "cells moved" [expr {[dict size $changed_cells] - [llength $added] - [llength $resized]}]]
emit [format "%-24s %8d" "nets to reroute" $rerouted]
emit [format "%-24s %8d" "nets estimated at start" $unrouted]
emit [format "%-24s %8d" "runtime so far (s)" [expr {[clock seconds] - $started}]]

foreach object $held {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Mode session result
# ------------------------------------------------------------------------------
proc check_mode_sections {stages} {
  set expected {}
  foreach stage $stages {
    foreach when {"before repair" "after repair"} {
      foreach corner $::env(CORNERS) {
        lappend expected "Mode $stage, $when" "^$corner +-?\[0-9.\]+ +-?\[0-9.\]+ +\[0-9\]+ +\[0-9\]+ +\[0-9\]+$" 1
      }
    }
    lappend expected "Mode $stage, changes" {^cells added +[0-9]+$} 1
    lappend expected "Mode $stage, changes" {^nets to reroute +[0-9]+$} 1
  }
  check_sections $expected "ECO report"
}

if {!$route} {
  check_mode_sections [list $mode]
  write_db $::env(RESULTS_DIR)/6_eco_$mode.odb
  puts "ECO report: $::report"
  exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router keeps every wire and routes the nets that have none, on the
# layers that the global route settings name (Metal2 to Metal5).
global_route -congestion_iterations 50 -allow_congestion -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
set antenna_nets [check_antennas]

# ------------------------------------------------------------------------------
# Fill, supplies and checks
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set category [$block findMarkerCategory DRC]
set markers  [expr {$category eq "NULL" ? -1 : [$category getMarkerCount]}]
set routed   [design_is_routed]

title "Route"
emit [format "%-24s %8d" "router DRC markers" $markers]
emit [format "%-24s %8d" "antenna repair rounds" $antenna_rounds]
emit [format "%-24s %8d" "antenna violations" $antenna_nets]
emit [format "%-24s %8s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
emit [format "%-24s %8d" "session runtime (s)" [expr {[clock seconds] - $started}]]

write_db $::env(RESULTS_DIR)/6_eco_route.odb
check_mode_sections [list {*}$modes "$mode recheck"]
check_sections {
  Route {^router DRC markers +0$}  1
  Route {^antenna violations +0$}  1
  Route {^all nets routed +yes$}   1
} "ECO route"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO report: $::report"
