# ==============================================================================
# fill_timing.tcl : one mode and corner of the filled layout
# ==============================================================================

foreach name {FILL_TIMING_MODE FILL_TIMING_CORNER FILL_TIMING_DATABASE FILL_TIMING_SPEF FILL_TIMING_REPORT
              PROJECT_ROOT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "fill_timing: $name is not set" }
}
set mode     $::env(FILL_TIMING_MODE)
set corner   $::env(FILL_TIMING_CORNER)
set database $::env(FILL_TIMING_DATABASE)
set spef     $::env(FILL_TIMING_SPEF)
set sdc      [file join $::env(PROJECT_ROOT) constraints $mode.sdc]
source [file join $::env(PROJECT_ROOT) flow report_helpers.tcl]

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} { error "fill_timing: no corner $corner" }
lassign [dict get $libraries $corner] cell_library sram_corner
set liberty_files [list $::env(PLATFORM_DIR)/lib/$cell_library.lib]
foreach words {32 48 64} {
  lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x${words}_c2_bm_bist_$sram_corner.lib
}
foreach path [list {*}$liberty_files $database $spef $sdc] {
  if {![file exists $path]} { error "fill_timing: missing input $path" }
}

foreach path $liberty_files {
  read_liberty $path
}
read_db $database

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} { error "fill_timing: $spef has no DIVIDER line" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# A pattern that matches nothing only warns, so the warnings of the SDC are
# collected and those of unmatched names stop the session.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
set ::clock_tree_built 1
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
set unmatched [lsearch -all -inline -regexp $::sdc_warnings {not found|no valid objects|matches nothing}]
if {[llength $unmatched]} {
  error "fill_timing: $sdc names objects that do not exist: [join $unmatched {; }]"
}

set_propagated_clock [all_clocks]

# Gating checks on the clock path count with setup and hold.
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance fF

# ------------------------------------------------------------------------------
# Report text
# ------------------------------------------------------------------------------
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "fill_timing: '$command' failed: $message" }
  return $text
}

proc number_after {text pattern} {
  set value ""
  if {![regexp -line "^$pattern +(-?\[0-9.\]+(?:e\[-+\]?\[0-9\]+)?)\$" [string trim $text] -> value]} {
    error "fill_timing: no '$pattern' figure in: $text"
  }
  return $value
}

# Pin lines of report_check_types: pin, limit, value, slack, verdict. Every
# line that is neither a heading nor a pin line stops the session.
proc limit_lines {text heading} {
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq $heading || [regexp {^-+$} $line] || [regexp {^Pin +Limit } $line]} continue
    if {![regexp {^(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict]} {
      error "fill_timing: unparsed line of the $heading report: $line"
    }
    lappend rows [list $pin $limit $value $slack $verdict]
  }
  return $rows
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set ::report $::env(FILL_TIMING_REPORT)
close [open $::report w]
title "Inputs"
emit [format "%-14s %s" mode $mode]
emit [format "%-14s %s" corner $corner]
emit [format "%-14s %s" database $database]
emit [format "%-14s %s" parasitics $spef]
emit [format "%-14s %s" constraints $sdc]
foreach path $liberty_files {
  emit [format "%-14s %s" liberty $path]
}

title "Slack"
emit [format "%-18s %12s" figure "value (ns)"]
foreach {side name} {max setup min hold} {
  set worst [number_after [captured "report_worst_slack -$side -digits 4"] "worst slack $side"]
  set total [number_after [captured "report_tns -$side -digits 4"] "tns $side"]
  emit [format "%-18s %12.4f" "$name WNS" $worst]
  emit [format "%-18s %12.4f" "$name TNS" [expr {min($total, 0.0)}]]
}

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------
# The router's antenna diodes hang on many nets. They load the net, so they
# count for slew and capacitance, but they are no logic fanout.
proc fanout_without_diodes {pin_name} {
  if {[string first / $pin_name] < 0} {
    set net [get_nets -of_objects [get_ports $pin_name]]
  } else {
    set net [get_nets -of_objects [sta::find_pin $pin_name]]
  }
  set count 0
  foreach load [get_pins -of_objects $net] {
    if {[get_property $load direction] ne "input"} continue
    if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} continue
    incr count
  }
  incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $count
}

title "Limits"
emit [format "%-12s %12s %10s %s" check "worst slack" violators "worst pin"]
set violators {}
foreach {check heading} {max_slew "max slew" max_capacitance "max capacitance" max_fanout "max fanout"} {
  set worst [limit_lines [captured "report_check_types -$check -digits 4"] $heading]
  if {[llength $worst] != 1} { error "fill_timing: [llength $worst] worst pins in the $heading report, 1 expected" }
  lassign [lindex $worst 0] worst_pin limit value worst_slack

  # Pins over the fanout limit are counted again without their diodes, and
  # the least slack of those counts is then the worst.
  set recounted ""
  set count 0
  # The -violators listing left out place15501/X at 300.89 fF against 300 fF,
  # which the plain report named as the worst pin, so every pin is listed.
  foreach row [limit_lines [captured "report_check_types -$check -max_count 1000000 -digits 4"] $heading] {
    lassign $row pin limit value slack verdict
    if {$verdict ne "VIOLATED"} continue
    if {$check eq "max_fanout"} {
      set value [fanout_without_diodes $pin]
      set slack [expr {$limit - $value}]
      if {$recounted eq "" || $slack < $recounted} {
        set recounted $slack
        set worst_pin $pin
      }
      if {$slack >= 0} continue
    }
    incr count
    lappend violators [format "%-16s %-44s %10.4f %10.4f %10.4f" $check $pin $limit $value $slack]
  }
  if {$recounted ne ""} { set worst_slack $recounted }
  if {$worst_slack < 0 && $count == 0} {
    error "fill_timing: $worst_pin is the worst $heading pin at $worst_slack but no violator was listed"
  }
  emit [format "%-12s %12.4f %10d %s" [string range $check 4 end] $worst_slack $count $worst_pin]
}

title "Violators"
emit [format "%-16s %-44s %10s %10s %10s" check pin limit value slack]
foreach line $violators {
  emit $line
}
emit [format "%-16s %d" total [llength $violators]]

set expected {
  Slack  {^setup WNS +-?[0-9.]+$}                1
  Slack  {^setup TNS +-?[0-9.]+$}                1
  Slack  {^hold WNS +-?[0-9.]+$}                 1
  Slack  {^hold TNS +-?[0-9.]+$}                 1
  Limits {^slew +-?[0-9.]+ +[0-9]+ }             1
  Limits {^capacitance +-?[0-9.]+ +[0-9]+ }      1
  Limits {^fanout +-?[0-9.]+ +[0-9]+ }           1
  Violators {^total +[0-9]+$}                    1
}
check_sections $expected "Timing of $mode at $corner"
puts "fill_timing: $mode $corner done, report $::report"
