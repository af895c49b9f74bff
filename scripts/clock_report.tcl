# ==============================================================================
# clock_report.tcl : clock trees of the final layout at one corner
# ==============================================================================

set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set spef     $::env(CLOCK_SPEF)
set sdc      $::env(CLOCK_SDC)
set ::report $::env(CLOCK_REPORT)
set lead_target  0.7
set lead_window  0.2

foreach path [list $database $spef $sdc] {
  if {![file exists $path]} { error "Missing input $path" }
}
source $::env(PROJECT_ROOT)/flow/report_helpers.tcl

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cell_library sram_corner
read_liberty $::env(PLATFORM_DIR)/lib/$cell_library.lib
foreach words {32 48 64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x${words}_c2_bm_bist_$sram_corner.lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# One corner is loaded, so its scene is the default one.
set scene [lindex [sta::scenes] 0]

close [open $::report w]
title "Clock trees at the $corner corner"
emit [format "%-34s %s" database [file tail $database]]
emit [format "%-34s %s" parasitics [file tail $spef]]
emit [format "%-34s %s" constraints [file tail $sdc]]
emit [format "%-34s %.2f" "utilization (%)" [utilization [cell_counts]]]

# ------------------------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------------------------
title "Register clock arrival"
emit "Rising edge at each register clock pin, midway between early and late (ns)."
emit "Insertion delay is the arrival, skew the spread of arrivals."
emit [format "%-12s %7s %9s %9s %9s %9s" clock sinks min mean max skew]
set found [register_arrivals $scene]
set means {}
foreach clock {clk ring_clk} {
  if {![dict exists $found $clock]} { error "No register arrivals of $clock" }
  set times  [lsort -real [dict get $found $clock]]
  set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  emit [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" $clock [llength $times] [lindex $times 0] $mean \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
title "SRAM clock arrival against the register leaves"
emit [format "%-28s %10s %10s" pin "arrival" "lead"]
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set name [$inst getName]/$pin
    set arrival [pin_arrival $name clk $scene]
    set lead [expr {[dict get $means clk] - $arrival}]
    lappend leads $lead
    emit [format "%-28s %10.3f %10.3f" $name $arrival $lead]
  }
}
if {[llength $leads] != 32} { error "[llength $leads] SRAM clock pins found, 32 expected" }
set leads [lsort -real $leads]
set lead_mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
emit [format "%-28s %10s %10.3f" "least lead" "" [lindex $leads 0]]
emit [format "%-28s %10s %10.3f" "mean lead" "" $lead_mean]
emit [format "%-28s %10s %10.3f" "greatest lead" "" [lindex $leads end]]

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------
# The constraints set no clock-path slew limit, so the worst slew is given
# for reference and the kit's own limits are left to the sign-off run.
title "Clock pin slew"
set limit ""
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)([0-9.]+)} $line -> flag value]} { set limit $value }
}
close $handle
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach pin [sta::all_registers -clock_pins] {
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  if {$limit ne "" && $slew > $limit} { incr over }
}
emit [format "%-34s %d" "clock pins" $pins]
emit [format "%-34s %.3f at %s" "worst slew (ns)" $worst $worst_pin]
if {$limit eq ""} {
  emit [format "%-34s %s" "clock-path slew limit" "none in the constraints"]
} else {
  emit [format "%-34s %s" "clock-path slew limit (ns)" $limit]
  emit [format "%-34s %d" "pins over the limit" $over]
}

# ------------------------------------------------------------------------------
# Clock network walk
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

# Register and SRAM clock pins by database name. The database keeps the
# backslashes of escaped names, so every name below is the database one.
set ::clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set ::clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

# Drivers, register leaves and unconnected loads below the given nets. Buffers
# and delay cells are passed always, clock gates only with through_gates.
proc walk_clock {nets through_gates} {
  set visited   [dict create]
  set drivers   [dict create]
  set registers {}
  set loads     [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set driver ""
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
        if {!$through_gates} continue
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        set leaf 1
        continue
      } elseif {[dict exists $::clock_pins [$inst getName]/$pin]} {
        set leaf 1
        lappend registers [$inst getName]
        continue
      } else {
        set outputs 0
        set output NULL
        foreach other [$inst getITerms] {
          if {![$other isOutputSignal]} continue
          incr outputs
          if {[$other getNet] ne "NULL"} { set output [$other getNet] }
        }
        if {$output ne "NULL"} {
          error "[$inst getName] ($master/$pin) on clock net [$net getName] is no buffer, delay cell, clock gate or register"
        }
        if {!$outputs} continue
      }
      if {$output eq "NULL"} {
        dict set loads [$inst getName] $master
      } else {
        lappend nets $output
      }
    }
    if {$driver ne ""} {
      dict set drivers [$driver getName] [list [[$driver getMaster] getName] $leaf]
    }
  }
  return [list $drivers $registers $loads]
}

# The gate that a clock gate copies, or empty. A copy carries the name of the
# gate with a suffix _c1, _c2, ... Several RTL gates share one enable net,
# and repair buffers the enable net of a gate with many copies, so the net
# does not identify the gate.
proc gate_copy_of {inst} {
  if {![regexp {^(.+)_c[0-9]+$} [$inst getName] -> name]} { return "" }
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { return "" }
  return $name
}

set port_nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "No clock port $port" }
  lappend port_nets [$bterm getNet]
}
lassign [walk_clock $port_nets 1] drivers - loads

# ------------------------------------------------------------------------------
# Clock bounds
# ------------------------------------------------------------------------------
# The bounds are judged at the slow corner only and stay fixed whatever the
# tree gives.
set failures {}
set times [lsort -real [dict get $found clk]]
set figures [list \
  "clk mean register insertion" [dict get $means clk]                            3.2 \
  "clk register spread"         [expr {[lindex $times end] - [lindex $times 0]}] 0.45]

title "Clock bounds"
emit "Figures of the clk registers with the SRAMs left out, judged at the slow corner (ns)."
emit [format "%-40s %8s %8s  %s" figure value bound verdict]
foreach {figure value bound} $figures {
  if {$corner ne "slow"} {
    set verdict "not judged"
  } elseif {$value > $bound} {
    set verdict over
    lappend failures [format "%s %.3f ns, over its bound of %.3f ns" $figure $value $bound]
  } else {
    set verdict within
  }
  emit [format "%-40s %8.3f %8.3f  %s" $figure $value $bound $verdict]
}

# ------------------------------------------------------------------------------
# Clock tree cells by kind
# ------------------------------------------------------------------------------
# The tree builder names its cells clkbuf_<level>_, clkbuf_leaf_, clkbuf_regs_
# and delaybuf_. Any name that fits no kind is counted under its prefix.
set kinds {
  "clock gate, RTL"         "clock gate, copy"        "tree trunk"
  "tree leaf"               "flow leaf clkbuf_side_"  "flow leaf clkbuf_split_"
  "flow leaf clkbuf_slew_"  "trim, tree stage"        "trim, ECO"
  "SRAM branch"             "SRAM branch delay"       "ring_clk chain"
}
set by_kind [dict create]
foreach kind $kinds { dict set by_kind $kind {} }
dict for {name entry} $drivers {
  lassign $entry master leaf
  if {$master eq "sg13g2_slgcp_1"} {
    set kind [expr {[gate_copy_of [$block findInst $name]] eq "" ? "clock gate, RTL" : "clock gate, copy"}]
  } elseif {[regexp {^(clkbuf_([0-9]+|leaf|regs)_|delaybuf_)} $name]} {
    set kind [expr {$leaf ? "tree leaf" : "tree trunk"}]
  } elseif {[regexp {^clkbuf_(side|split|slew)_} $name prefix]} {
    set kind "flow leaf $prefix"
  } elseif {[string match clkbuf_trim_* $name]} {
    set kind "trim, tree stage"
  } elseif {[string match clkbuf_eco_trim_* $name]} {
    set kind "trim, ECO"
  } elseif {[string match mclk_delay_* $name]} {
    set kind "SRAM branch delay"
  } elseif {[string match mclk_* $name]} {
    set kind "SRAM branch"
  } elseif {[string match clkbuf_ring_* $name]} {
    set kind "ring_clk chain"
  } else {
    regexp {^[^0-9]*} $name prefix
    set kind "other $prefix"
  }
  dict update by_kind $kind cells { dict incr cells $master }
}

title "Clock tree cells by kind"
emit "Every cell that drives a net of the clk or ring_clk network, walked from the"
emit "ports through buffers, delay cells and clock gates. A leaf drives register"
emit "or SRAM clock pins, a trunk only other clock cells."
emit [format "%-40s %-22s %7s" kind master cells]
set total 0
dict for {kind cells} $by_kind {
  if {![dict size $cells]} {
    emit [format "%-40s %-22s %7d" $kind - 0]
    continue
  }
  foreach master [lsort [dict keys $cells]] {
    emit [format "%-40s %-22s %7d" $kind $master [dict get $cells $master]]
    incr total [dict get $cells $master]
  }
}
emit [format "%-40s %-22s %7d" total "" $total]
emit [format "%-40s %-22s %7d" "drivers on the clock network" "" [dict size $drivers]]
emit [format "%-40s %-22s %7d" "loads without output, not counted" "" [dict size $loads]]
if {$total != [dict size $drivers]} {
  lappend failures "$total clock tree cells by kind against [dict size $drivers] drivers on the clock network"
}

set expected [list \
  {Register clock arrival}                          {^clk +[0-9]+ }               1 \
  {Register clock arrival}                          {^ring_clk +[0-9]+ }          1 \
  {SRAM clock arrival against the register leaves}  {/A_(BIST_)?CLK +-?[0-9.]+ }  32 \
  {SRAM clock arrival against the register leaves}  {^mean lead +-?[0-9.]+$}      1 \
  {Clock pin slew}                                  {^worst slew }                1 \
  {Clock bounds}                                    {^clk .* +[0-9.]+ +[0-9.]+  (over|within|not judged)$} 2 \
  {Clock tree cells by kind}                        {^total +[0-9]+$}             1 \
  {Clock tree cells by kind}                        {^drivers on the clock network +[0-9]+$} 1]
check_sections $expected "Clock report"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The lead is judged at the slow corner, where the SRAM input hold binds.
if {$corner eq "slow" && abs($lead_mean - $lead_target) > $lead_window} {
  lappend failures [format "mean SRAM clock lead %.3f ns, %.1f +/- %.1f expected" $lead_mean $lead_target $lead_window]
}
if {$limit ne "" && $over} { lappend failures "$over clock pins over the slew limit of $limit ns" }
if {[llength $failures]} {
  emit ""
  foreach failure $failures { emit "FAIL $failure" }
  puts [join $failures \n]
  exit 1
}
emit "\nPASS"
