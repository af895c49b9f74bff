# ==============================================================================
# clock_report.tcl : clock trees of the final layout per mode and corner
# ==============================================================================

set mode     $::env(CLOCK_MODE)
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
# Design in one mode at one corner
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
title "Clock trees in $mode mode at the $corner corner"
emit [format "%-34s %s" database [file tail $database]]
emit [format "%-34s %s" parasitics [file tail $spef]]
emit [format "%-34s %s" constraints [file tail $sdc]]
emit [format "%-34s %.2f" "utilization (%)" [utilization [cell_counts]]]

# ------------------------------------------------------------------------------
# Clock-path slew limit
# ------------------------------------------------------------------------------
# A clock-path limit in any other form than a single number stops the report,
# so that a limit is never left unread.
set failures {}
set limit ""
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
  set words  [regexp -all -inline {\S+} $line]
  set values [lsearch -all -inline -regexp $words {^[0-9]*\.?[0-9]+$}]
  if {[llength $values] != 1 || [lsearch -regexp $words {^-(rise|fall|data_path)$}] >= 0} {
    error "Unread clock-path slew limit in $sdc: $line"
  }
  if {$limit eq "" || [lindex $values 0] < $limit} { set limit [lindex $values 0] }
}
close $handle
if {$limit eq ""} { lappend failures "no set_max_transition -clock_path in [file tail $sdc]" }

# ------------------------------------------------------------------------------
# Clock network walk
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

set latch_pins [dict create]
foreach pin [sta::all_registers -level_sensitive -clock_pins] { dict set latch_pins $pin 1 }
set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins $pin [expr {[dict exists $latch_pins $pin] ? "latch clock" : "flip-flop clock"}]
}
set register_cells [dict create]
foreach instance [sta::all_registers -cells] { dict set register_cells $instance 1 }

# Every pin of the clk and ring_clk networks, from the ports through every
# cell to the register and SRAM clock pins. A cell with no output connected
# is a dummy load of the tree builder and ends its branch.
set types   [dict create]
set leaves  [dict create]
set drivers [dict create]
set dummies 0
set queue   {}
foreach port {clk ring_clk} {
  set pin [sta::find_pin $port]
  set net [sta::find_net $port]
  if {$pin eq "NULL" || $net eq "NULL"} { error "No clock port $port" }
  dict set types $pin "clock port"
  lappend queue $net
}
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  set driver ""
  set leaf 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin       [$pins next]
    set instance  [$pin instance]
    set direction [sta::pin_direction $pin]
    if {$direction eq "output"} {
      set driver $instance
      continue
    }
    set name   [get_full_name $pin]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    set port   [[[sta::sta_to_db_pin $pin] getMTerm] getName]
    if {$direction ne "input"} { error "$name on clock net [get_full_name $net] is $direction" }

    if {[$master isBlock]} {
      if {$port ni {A_CLK A_BIST_CLK}} { error "Clock net [get_full_name $net] reaches macro pin $name" }
      dict set types $pin "SRAM clock"
      set leaf 1
      continue
    }
    if {[dict exists $register_pins $pin]} {
      dict set types $pin [dict get $register_pins $pin]
      set leaf 1
      continue
    }
    if {[dict exists $register_cells $instance]} { error "Clock net [get_full_name $net] reaches $name, a register pin other than its clock" }

    set outputs {}
    set others [$instance pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[sta::pin_direction $other] eq "output" && [$other net] ne "NULL"} { lappend outputs $other }
    }
    $others finish
    if {![llength $outputs]} {
      dict set types $pin "dummy load"
      incr dummies
      continue
    }

    set cell [$master getName]
    if {[string match sg13g2_slgcp_* $cell]} {
      if {$port ne "CLK"} { error "Clock net [get_full_name $net] reaches the enable $name of a clock gate" }
      set type "clock gate"
    } elseif {[string match sg13g2_dlygate* $cell]} {
      set type "delay cell"
    } elseif {[[$instance liberty_cell] is_buffer]} {
      set type buffer
    } else {
      set type "logic cell"
    }
    dict set types $pin $type
    foreach output $outputs {
      dict set types $output $type
      lappend queue [$output net]
    }
  }
  $pins finish
  if {$driver ne ""} {
    set database_instance [sta::sta_to_db_inst $driver]
    dict set drivers [$database_instance getName] [list [[$database_instance getMaster] getName] $leaf]
    dict set leaves $driver $leaf
  }
}

# Pin kinds. A leaf buffer drives register or SRAM clock pins, a trunk
# buffer only other clock cells.
set pin_kinds [dict create]
dict for {pin type} $types {
  set side [sta::pin_direction $pin]
  switch -- $type {
    buffer {
      set level [expr {[dict get $leaves [$pin instance]] ? "leaf" : "trunk"}]
      set kind "$level buffer $side"
    }
    "clock gate" { set kind [expr {$side eq "input" ? "clock gate CLK" : "clock gate GCLK"}] }
    "delay cell" -
    "logic cell" { set kind "$type $side" }
    default      { set kind $type }
  }
  dict set pin_kinds $pin $kind
}

set unreached {}
dict for {pin kind} $register_pins {
  if {![dict exists $pin_kinds $pin]} { lappend unreached [get_full_name $pin] }
}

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
# Register clock pin slew
# ------------------------------------------------------------------------------
# The sign-off run holds these pins to 150 ps at the typical corner, so the
# worst is given here for reference only.
title "Clock pin slew"
emit "Worse of rise and fall slew at register and SRAM clock pins (ns)."
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [sta::all_registers -clock_pins] {
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
emit [format "%-34s %d" "clock pins" $pins]
emit [format "%-34s %.3f at %s" "worst slew (ns)" $worst $worst_pin]

# ------------------------------------------------------------------------------
# Clock network slew
# ------------------------------------------------------------------------------
set kind_names {
  "clock port"          "trunk buffer input"  "trunk buffer output" "leaf buffer input"
  "leaf buffer output"  "delay cell input"    "delay cell output"   "clock gate CLK"
  "clock gate GCLK"     "logic cell input"    "logic cell output"   "dummy load"
  "SRAM clock"          "flip-flop clock"     "latch clock"
}
set slew_by_kind [dict create]
foreach kind $kind_names { dict set slew_by_kind $kind [list 0 0 0.0 ""] }

# A pin that the timer leaves without a slew would pass any limit, so such a
# pin fails the report.
set slews {}
set over 0
set unslewed 0
dict for {pin kind} $pin_kinds {
  if {![dict exists $slew_by_kind $kind]} { error "Pin kind $kind has no row" }
  set name [get_full_name $pin]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lassign [dict get $slew_by_kind $kind] count above worst worst_pin
  incr count
  if {$slew <= 0.0} { incr unslewed }
  if {$limit ne "" && $slew > $limit} {
    incr above
    incr over
  }
  if {$slew > $worst || $worst_pin eq ""} {
    set worst $slew
    set worst_pin $name
  }
  dict set slew_by_kind $kind [list $count $above $worst $worst_pin]
  set cell [expr {[$pin is_top_level_port] ? "port" : [[[$pin instance] cell] name]}]
  lappend slews [list $name $cell $kind $slew]
}
set slews [lsort -real -decreasing -index 3 $slews]

title "Clock network slew"
emit "Worse of rise and fall slew at every pin of the clk and ring_clk networks,"
emit "walked from the ports through every cell (ns)."
if {$limit eq ""} {
  emit [format "%-34s %s" "clock-path slew limit" "none in [file tail $sdc]"]
} else {
  emit [format "%-34s %.3f" "clock-path slew limit (ns)" $limit]
}
emit ""
emit [format "%-22s %7s %7s %8s  %s" kind pins over worst "worst pin"]
foreach kind $kind_names {
  lassign [dict get $slew_by_kind $kind] count above worst worst_pin
  if {!$count} {
    emit [format "%-22s %7d %7s %8s" $kind 0 - -]
    continue
  }
  set above [expr {$limit eq "" ? "-" : $above}]
  emit [format "%-22s %7d %7s %8.3f  %s" $kind $count $above $worst $worst_pin]
}
emit [format "%-22s %7d %7s %8.3f" total [dict size $pin_kinds] [expr {$limit eq "" ? "-" : $over}] [lindex $slews 0 3]]
emit [format "%-34s %d" "pins without a slew" $unslewed]
emit [format "%-34s %d" "register clock pins not reached" [llength $unreached]]
foreach name [lrange $unreached 0 9] { emit "  $name" }

emit ""
emit "Worst pins."
emit [format "%-70s %-22s %-20s %7s %-6s %s" pin cell kind slew corner mode]
foreach entry [lrange $slews 0 19] {
  lassign $entry name cell kind slew
  emit [format "%-70s %-22s %-20s %7.3f %-6s %s" $name $cell $kind $slew $corner $mode]
}

if {$unslewed} { lappend failures "$unslewed clock network pins without a slew" }
if {[llength $unreached]} { lappend failures "[llength $unreached] register clock pins not reached from the clock ports" }
if {$over} { lappend failures "$over clock network pins over the slew limit of $limit ns" }

# ------------------------------------------------------------------------------
# Clock bounds
# ------------------------------------------------------------------------------
# The bounds are judged in functional mode at the slow corner only and stay
# fixed whatever the tree gives.
set judged [expr {$mode eq "func" && $corner eq "slow"}]
set times [lsort -real [dict get $found clk]]
set figures [list \
  "clk mean register insertion" [dict get $means clk]                            3.2 \
  "clk register spread"         [expr {[lindex $times end] - [lindex $times 0]}] 0.45]

title "Clock bounds"
emit "Figures of the clk registers with the SRAMs left out, judged in functional"
emit "mode at the slow corner (ns)."
emit [format "%-40s %8s %8s  %s" figure value bound verdict]
foreach {figure value bound} $figures {
  if {!$judged} {
    set verdict "not judged"
  } elseif {$value > $bound} {
    set verdict over
    lappend failures [format "%s %.3f ns, over its bound of %.3f ns" $figure $value $bound]
  } else {
    set verdict within
  }
  emit [format "%-40s %8.3f %8.3f  %s" $figure $value $bound $verdict]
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

# ------------------------------------------------------------------------------
# Clock tree cells by kind
# ------------------------------------------------------------------------------
# The tree builder names its cells clkbuf_<level>_, clkbuf_leaf_, clkbuf_regs_
# and delaybuf_. Any name that fits no kind is counted under its prefix.
set kinds {
  "clock gate, RTL"         "clock gate, copy"        "tree trunk"
  "tree leaf"               "flow leaf clkbuf_side_"  "flow leaf clkbuf_split_"
  "flow leaf clkbuf_slew_"  "trim, tree stage"        "trim, ECO"
  "SRAM branch"             "SRAM branch delay"       "SRAM group delay"
  "tree repeater"           "ring_clk chain"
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
  } elseif {[regexp {^mclk_[a-z_]+_delay_[0-9]+$} $name]} {
    set kind "SRAM group delay"
  } elseif {[string match clkbuf_repeat_* $name]} {
    set kind "tree repeater"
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
emit "ports through every cell. A leaf drives register or SRAM clock pins, a trunk"
emit "only other clock cells."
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
emit [format "%-40s %-22s %7d" "dummy loads, not counted" "" $dummies]
if {$total != [dict size $drivers]} {
  lappend failures "$total clock tree cells by kind against [dict size $drivers] drivers on the clock network"
}

set expected [list \
  {Register clock arrival}                          {^clk +[0-9]+ }               1 \
  {Register clock arrival}                          {^ring_clk +[0-9]+ }          1 \
  {SRAM clock arrival against the register leaves}  {/A_(BIST_)?CLK +-?[0-9.]+ }  32 \
  {SRAM clock arrival against the register leaves}  {^mean lead +-?[0-9.]+$}      1 \
  {Clock pin slew}                                  {^worst slew }                1 \
  {Clock network slew}                              {^clock-path slew limit }     1 \
  {Clock network slew}                              "^([join $kind_names |]) +\[0-9\]+ " [llength $kind_names] \
  {Clock network slew}                              {^total +[0-9]+ }             1 \
  {Clock network slew}                              {^pins without a slew +[0-9]+$} 1 \
  {Clock network slew}                              {^register clock pins not reached +[0-9]+$} 1 \
  {Clock network slew}                              " [format %-6s $corner] $mode$" [expr {min(20, [dict size $pin_kinds])}] \
  {Clock bounds}                                    {^clk .* +[0-9.]+ +[0-9.]+  (over|within|not judged)$} 2 \
  {Clock tree cells by kind}                        {^total +[0-9]+$}             1 \
  {Clock tree cells by kind}                        {^drivers on the clock network +[0-9]+$} 1]
check_sections $expected "Clock report"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The lead is judged at the slow corner, where the SRAM input hold binds.
if {$judged && abs($lead_mean - $lead_target) > $lead_window} {
  lappend failures [format "mean SRAM clock lead %.3f ns, %.1f +/- %.1f expected" $lead_mean $lead_target $lead_window]
}
if {[llength $failures]} {
  emit ""
  foreach failure $failures { emit "FAIL $failure" }
  puts [join $failures \n]
  exit 1
}
emit "\nPASS"
