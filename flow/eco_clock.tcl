# ==============================================================================
# eco_clock.tcl : clock branch trim on extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/report_helpers.tcl

set base [file join $::env(WORK_HOME) results $::env(PLATFORM) $::env(DESIGN_NICKNAME) base]
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
start_report 6_eco_clock.rpt

# The tree stage named the output net of each SRAM group delay cell after
# the cell, and a timer reads a node of such a net in a SPEF (NAME:10) as a
# pin of the cell, so the net's wire was lost (STA-1652). Those nets take a
# name of their own before anything is extracted again.
foreach inst [$block getInsts] {
  if {![regexp {^mclk_[a-z_]+_delay_[0-9]+$} [$inst getName]]} continue
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} { $net rename "[$inst getName]_out" }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The tree stage balances the branches at the placement estimate, which
# misjudged single branches by up to 0.54 ns against the extraction (run 013)
# while global route judged them within 0.04 ns. The branches are therefore
# measured again on the extraction, with sign-off's capacitance scale of 1.12
# at the slow corner.
remove_fillers
estimate_parasitics -placement
set handle [open $base/6_final.spef]
set text   [read $handle]
close $handle
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text] != 1} {
  utl::error FLW 980 "6_final.spef does not give its capacitance as *C_UNIT 1 PF."
}
set scaled [file join $::env(OBJECTS_DIR) 6_eco_clock_slow.spef]
set handle [open $scaled w]
puts -nonewline $handle $text
close $handle
unset text
read_spef -corner slow $scaled

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# A branch is a clock gate with its registers, or a leaf net of the core clock
# that reaches registers through buffers only. Cells go in right ahead of the
# gate's clock pin, or ahead of the registers of the leaf net.
proc gate_domain {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc buffered_from {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set branches [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict set branches [$inst getName] [dict create pins [gate_domain $inst] head [list [$inst findITerm CLK]]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} continue
    lappend registers $iterm
  }
  if {![llength $registers] || [buffered_from $net] ne "clk"} continue

  # Behind a gate's delay cell the trim goes in ahead of that cell.
  set head $registers
  if {[regexp {^clknet_match_leaf_([0-9]+)$} [$net getName] all index]} {
    set head [list [[$block findInst clkbuf_match_$index] findITerm A]]
  }
  dict set branches leaf:[$net getName] [dict create \
    pins [lmap iterm $registers { expr {"[[$iterm getInst] getName]/CLK"} }] head $head]
}

proc branch_means {} {
  sta::worst_slack_cmd max
  set means {}
  dict for {name branch} $::branches {
    set times [lmap pin [dict get $branch pins] { pin_arrival $pin clk slow }]
    if {![llength $times]} continue
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc delay_chain {delay} {
  set chain {}
  foreach {master step} {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 \
                         sg13g2_buf_2 0.12} {
    while {$delay >= $step - 0.04} {
      lappend chain $master
      set delay [expr {$delay - $step}]
    }
  }
  return $chain
}

proc macro_lead {} {
  set registers [dict get [register_arrivals slow] clk]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [pin_arrival "[$inst getName]/A_CLK" clk slow] }
  }
  return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - [tcl::mathop::+ {*}$macros] / [llength $macros]}]
}

proc register_spread {} {
  set found [register_arrivals slow]
  set times [dict get $found clk]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Tree nets with slow edges
# ------------------------------------------------------------------------------
# The router takes a tree net whose loads lie across a lattice bank from its
# driver round the bank through a street (a load 614 um away was reached over
# 1.8 mm), which the tree stage's estimate does not see. Every tree net above
# the leaves that reads over 0.21 ns at the slow corner on the extraction gets
# a repeater of its driver's kind half way to its far loads. Where no straight
# way up or down between them is free of banks, the repeater stands in the
# nearest gap beside the banks, so that each half is routed without going
# round one.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The x nearest to x at which a vertical line from y0 to y1 crosses no bank.
proc free_column {x y0 y1} {
  set low  [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set best ""
  foreach column [concat $x [concat {*}[lmap box $::banks { list [expr {[lindex $box 0] - 10.0}] [expr {[lindex $box 2] + 10.0}] }]]] {
    set blocked 0
    foreach box $::banks {
      lassign $box x0 b0 x1 b1
      if {$column > $x0 && $column < $x1 && $b1 > $low && $b0 < $high} { set blocked 1 }
    }
    if {!$blocked && ($best eq "" || abs($column - $x) < abs($best - $x))} { set best $column }
  }
  return $best
}

set tree_repeaters {}
sta::worst_slack_cmd max
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads  {}
  set leaf   0
  set held   0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} { set held 1 }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} { set leaf 1 }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $leaf || $held || ![llength $loads]} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master]} continue
  set worst 0.0
  foreach iterm $loads {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst <= 0.21} continue

  lassign [$driver getAvgXY] found x0 y0
  set x0 [expr {$x0 / double($dbu)}]
  set y0 [expr {$y0 / double($dbu)}]
  set placed {}
  set reach 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    lappend placed [list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  set far [far_loads $placed]
  set far_x [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 }]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 2 }]] / [llength $far]}]
  set x [expr {($x0 + $far_x) / 2.0}]
  set y [expr {($y0 + $far_y) / 2.0}]
  set column [free_column $x $y0 $far_y]
  if {$column ne "" && ($column < min($x0, $far_x) || $column > max($x0, $far_x))} { set x $column }

  set index  [llength $tree_repeaters]
  set branch [odb::dbNet_create $block clknet_repeat_eco_$index]
  $branch setSigType CLOCK
  foreach item $far {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $branch
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_repeat_eco_$index]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  lappend tree_repeaters $cell
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach changed [list $net $branch] { est::estimate_parasitic_net [sta::find_net [$changed getName]] }
  puts [format "Tree net %s: %.3f ns, repeater at %.0f %.0f" [$net getName] $worst $x $y]
}
puts "Repeaters on slow tree nets: [llength $tree_repeaters]"

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------
set means  [branch_means]
lassign [register_spread] before_min before_mean before_max
set lead_before [macro_lead]

# A branch is trimmed only where its earliest register lies further ahead of
# the latest register than the spread allows, and only that far. No trim
# under 0.12 ns goes in, so the target sits that far inside the bound of
# 0.45 ns over every register.
set spread 0.30

sta::worst_slack_cmd max
set shortfalls {}
dict for {name branch} $branches {
  set times [lmap pin [dict get $branch pins] { pin_arrival $pin clk slow }]
  if {![llength $times]} continue
  dict set shortfalls $name [expr {$before_max - $spread - [tcl::mathfunc::min {*}$times]}]
}

# A trim delays every path that the branch launches by the same amount. In run
# 014 it took a lattice stage 9 branch 0.36 ns later and left its paths into
# stage 10 at -0.158 ns. A branch is therefore trimmed at most by its worst
# launching setup slack less 0.05 ns, and not at all where that leaves under
# one buffer's delay. Such a branch stays early, which costs only hold, and the
# ECO's hold repair follows. With 0.1 ns held back, one stage 9 copy stayed
# 0.18 ns short and alone took the spread over the 0.45 ns bound; the setup
# repair of the rounds after the trim takes up what is left.
proc launch_slack {pins} {
  set worst ""
  foreach pin $pins {
    foreach port {Q Q_N} {
      set output [sta::find_pin "[string range $pin 0 end-4]/$port"]
      if {$output eq "NULL" || $output eq ""} continue
      set slack [get_property $output slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

sta::worst_slack_cmd max
set added {}
set trimmed 0
set held_short {}
dict for {name short} $shortfalls {
  if {$short < 0.12} continue
  set slack [launch_slack [dict get $branches $name pins]]
  if {$slack ne "" && $short > $slack - 0.05} {
    dict set held_short $name [list $short $slack]
    set short [expr {$slack - 0.05}]
    if {$short < 0.12} continue
  }
  set head  [dict get $branches $name head]
  set chain [delay_chain [expr {$short - 0.15}]]
  lappend chain [expr {[llength $head] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set input [[lindex $head 0] getNet]
  set x 0.0
  set y 0.0
  foreach iterm $head {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $head]}]
    set y [expr {$y + $pin_y / [llength $head]}]
  }
  foreach iterm $head { $iterm disconnect }
  foreach master $chain {
    set index  [llength $added]
    set output [odb::dbNet_create $block clknet_eco_trim_$index]
    $output setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_eco_trim_$index]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    lappend added $cell
    set input $output
  }
  foreach iterm $head { $iterm connect $output }
  incr trimmed
}
puts "Branches trimmed on the extraction: $trimmed, cells [llength $added]"
puts "Branches held short by their launching slack: [dict size $held_short]"

# The trim makes the registers later on average, and the SRAM clock branch
# must keep its lead under 0.8 ns (0.7 ns planned). Drive 2 buffers go in at
# the root of the branch until it does.
set mclk_root [$block findInst mclk_root]
if {$mclk_root eq "NULL"} { utl::error FLW 981 "No SRAM clock branch root mclk_root." }
sta::worst_slack_cmd max
set lead [macro_lead]
set lead_cells 0
while {$lead > 0.8 && $lead_cells < 8} {
  set root_input [[$mclk_root findITerm A] getNet]
  foreach iterm [$root_input getITerms] {
    if {[$iterm isOutputSignal]} { set source $iterm }
  }
  set index  [llength $added]
  set middle [odb::dbNet_create $block clknet_eco_trim_$index]
  $middle setSigType CLOCK
  set source_inst [$source getInst]
  set held [$source_inst isDoNotTouch]
  $source_inst setDoNotTouch 0
  $source disconnect
  $source connect $middle
  $source_inst setDoNotTouch $held
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clkbuf_eco_trim_$index]
  $cell setLocation {*}[$mclk_root getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $middle
  [$cell findITerm X] connect $root_input
  lappend added $cell
  foreach net [list $middle $root_input] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::worst_slack_cmd max
  set lead [macro_lead]
  incr lead_cells
}
puts "SRAM branch cells for the lead: $lead_cells"

# A tree whose register mean falls from the estimate to the extraction can
# leave the lead under 0.5 ns, where the SRAMs' input hold was planned on
# 0.7 ns. Delay cells at the root of the branch then come out, one at a time.
set lead_removed {}
while {$lead < 0.5} {
  set root_input [[$mclk_root findITerm A] getNet]
  set last ""
  foreach iterm [$root_input getITerms] {
    if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
  }
  if {$last eq "" || ![string match mclk_delay_* [$last getName]]} break
  set feed_net [[$last findITerm A] getNet]
  $last setDoNotTouch 0
  [$last findITerm A] disconnect
  [$last findITerm X] disconnect
  lappend lead_removed [$last getName]
  odb::dbInst_destroy $last
  $mclk_root setDoNotTouch 0
  [$mclk_root findITerm A] disconnect
  [$mclk_root findITerm A] connect $feed_net
  $mclk_root setDoNotTouch 1
  odb::dbNet_destroy $root_input
  set wire [$feed_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  est::estimate_parasitic_net [sta::find_net [$feed_net getName]]
  sta::worst_slack_cmd max
  set lead [macro_lead]
}
puts "SRAM branch delay cells taken out for the lead: [llength $lead_removed]"

# ------------------------------------------------------------------------------
# Leaf nets with slow edges
# ------------------------------------------------------------------------------
# Some leaf nets of the lattice stage gates still gave over 150 ps at clock
# pins at the typical corner once routed (8 pins in run 014), where the tree
# stage's estimate read under 0.15 ns at the slow corner. Here the extracted
# slew decides: a leaf net over 0.17 ns at the slow corner, about 0.14 ns at
# typical, is cut in two along its longer side, the far half gets a copy of
# its buffer, and the buffer moves to the half that it keeps. A net with one
# sink gets its buffer beside that sink.
set moved {}
set slow_leaves 0
sta::worst_slack_cmd max
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads  {}
  set leaf   1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} { set leaf 0 }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || !$leaf || ![llength $loads]} continue
  set source_inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$source_inst getMaster] getName]] || [$source_inst isDoNotTouch]} continue
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst <= 0.17} continue
  incr slow_leaves
  lappend moved $source_inst
  if {[llength $loads] == 1} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    $source_inst setLocation [expr {$x + round(4.0 * $dbu)}] $y
    continue
  }
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set xs [lmap item $placed { lindex $item 1 }]
  set ys [lmap item $placed { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set half   [expr {[llength $placed] / 2}]
  set near   [lrange $placed 0 [expr {$half - 1}]]
  set far    [lrange $placed $half end]
  set index  [llength $added]
  set branch [odb::dbNet_create $block clknet_eco_trim_$index]
  $branch setSigType CLOCK
  foreach item $far {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $branch
  }
  set cell [odb::dbInst_create $block [$source_inst getMaster] clkbuf_eco_trim_$index]
  $cell setLocation [expr {round([tcl::mathop::+ {*}[lmap item $far { lindex $item 1 }]] / [llength $far])}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $far { lindex $item 2 }]] / [llength $far])}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [[$source_inst findITerm A] getNet]
  [$cell findITerm X] connect $branch
  lappend added $cell
  $source_inst setLocation [expr {round([tcl::mathop::+ {*}[lmap item $near { lindex $item 1 }]] / [llength $near])}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $near { lindex $item 2 }]] / [llength $near])}]
}
puts "Slow clock leaf nets mended: $slow_leaves"

# ------------------------------------------------------------------------------
# Legalization and wires
# ------------------------------------------------------------------------------
# Only the new cells move. Every net that gained or lost a pin loses its wire
# and is routed again in the route session of the ECO.
set touched [concat $tree_repeaters $added $moved]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $touched} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set rerouted 0
foreach cell $touched {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_connect

# Changed nets read the Steiner estimate until they are routed again.
foreach cell $touched {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
set means_after [branch_means]
lassign [register_spread] after_min after_mean after_max
set lead_after [macro_lead]
if {$after_max - $after_min > 0.45} {
  utl::warn FLW 982 [format "Register spread %.3f ns after the trim, over 0.45 ns." [expr {$after_max - $after_min}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
title "Register clock arrival on the extraction, slow corner"
emit "Rising-edge arrival at the core clock registers (ns). The nets that the"
emit "trim changed are estimated until the ECO route."
emit [format "%-10s %10s %10s %10s %10s" when min mean max spread]
emit [format "%-10s %10.3f %10.3f %10.3f %10.3f" before $before_min $before_mean $before_max \
  [expr {$before_max - $before_min}]]
emit [format "%-10s %10.3f %10.3f %10.3f %10.3f" after $after_min $after_mean $after_max \
  [expr {$after_max - $after_min}]]
title "Branches held short by setup slack"
emit "Trim wanted and worst setup slack of the paths that the branch launches,"
emit "slow corner on the extraction, before the trim (ns)."
emit [format "%-64s %8s %8s" branch wanted slack]
dict for {name found} $held_short {
  emit [format "%-64s %8.3f %8.3f" $name {*}$found]
}
emit [format "%-64s %8d" "branches held short" [dict size $held_short]]
title "Branch trim"
emit [format "%-28s %10d" "branches" [dict size $means]]
emit [format "%-28s %10d" "branches trimmed" $trimmed]
emit [format "%-28s %10d" "cells added" [llength $added]]
emit [format "%-28s %10d" "nets to reroute" $rerouted]
emit [format "%-28s %10.3f" "SRAM clock lead before" $lead_before]
emit [format "%-28s %10.3f" "SRAM clock lead after" $lead_after]
emit [format "%-28s %10d" "cells for the lead" $lead_cells]
emit [format "%-28s %10d" "lead cells taken out" [llength $lead_removed]]
emit [format "%-28s %10d" "slow leaf nets mended" $slow_leaves]
check_sections {
  {Register clock arrival on the extraction, slow corner} {^before +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+$} 1
  {Register clock arrival on the extraction, slow corner} {^after +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+$}  1
  {Branch trim} {^cells added +[0-9]+$} 1
  {Branches held short by setup slack} {^branches held short +[0-9]+$} 1
} "Clock ECO report"

write_db $::env(RESULTS_DIR)/6_eco_clock.odb
