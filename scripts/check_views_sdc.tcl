# ==============================================================================
# check_views_sdc.tcl : delivered constraints timed on the views alone
# ==============================================================================

foreach name {CHECK_MODE CHECK_CORNER CHECK_LEFS CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
}
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc    $::env(CHECK_SDC)
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc $::env(CHECK_REPORT)] {
  if {![file exists $file]} { error "missing $file" }
}

# Slack may differ from the sign-off run's by this much (ns)
set tolerance 0.005

set_thread_count 4
set ::sta_continue_on_error 0
set faults {}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# OpenROAD links a netlist only on a technology, so the kit's LEF is read too.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design cce

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every STA warning while the file is read counts, because a pattern that
# matches nothing only warns.
set ::warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
if {[catch {read_sdc $sdc} message]} {
  lappend faults "reading $sdc stopped: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $::warnings {
  lappend faults "warning while reading the constraints: $warning"
}

# The parasitics come after the constraints, so that each net's reduced model
# holds the SDC's loads.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
if {$divider eq ""} { error "$::env(CHECK_SPEF) has no DIVIDER" }
sta::set_path_divider $divider
read_spef $::env(CHECK_SPEF)
sta::set_path_divider /

# Timed as the sign-off run times
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------
set source [open $sdc]
set text [read $source]
close $source
set delays [regexp -all -inline -line {^\s*set_(?:input|output)_delay\s.*$} $text]
if {![llength $delays]} { lappend faults "no port delay in $sdc" }
set registers [all_registers -clock_pins]
foreach line $delays {
  if {![regexp -- {-clock\s+(\S+)} $line -> clock]} continue
  if {![regexp -- {-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> pin_name]} {
    lappend faults "no reference pin: [string trim $line]"
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || $pin ni $registers} {
    lappend faults "reference pin $pin_name is not one register clock pin"
  } elseif {$clock ni [lmap found [get_property $pin clocks] { get_full_name $found }]} {
    lappend faults "reference pin $pin_name is not clocked by $clock"
  }
}

# ------------------------------------------------------------------------------
# Constrained endpoints
# ------------------------------------------------------------------------------
# The reset ports keep only their set_max_delay, since their hold is cut, and
# check_setup lists the first synchronizer stages behind them as unconstrained.
# An endpoint with a setup or maximum delay path is taken as constrained.
check_setup -verbose
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  set names [lrange $error 1 end]
  if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
    set names [lmap name $names {
      set endpoint [get_pins -quiet $name]
      if {![llength $endpoint]} { set endpoint [get_ports $name] }
      if {[llength [sta::find_timing_paths -to $endpoint -path_delay max]]} continue
      set name
    }]
    if {![llength $names]} continue
  }
  lappend faults "check_setup: [lindex $error 0] [lrange $names 0 4]"
}

# ------------------------------------------------------------------------------
# Slack against the sign-off run
# ------------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT)]
set record [read $report]
close $report
set line [format "%-5s %-16s" $mode $corner]
foreach side {max min} figure {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set key ${figure}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $record -> signed]} {
    lappend faults "no $key in $::env(CHECK_REPORT)"
    set signed NaN
  } elseif {abs($slack - $signed) > $tolerance} {
    lappend faults [format "%s slack %.4f ns, sign-off %.4f ns" $figure $slack $signed]
  }
  append line [format "  %8.4f %8.4f" $slack $signed]
}

puts "RESULT $line  [expr {[llength $faults] ? "FAIL" : "pass"}]"
foreach fault $faults {
  puts "FAULT $fault"
}
exit [expr {[llength $faults] > 0}]
