# ==============================================================================
# cts_report.tcl : clock trees, macro clock lead and slack after the tree
# ==============================================================================
# Sourced at the end of cts.tcl, which sets ::macro_lead, ::before_tree and
# ::after_tree. Fails when a section misses its lines.

proc spread_row {label times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  emit [format "%-22s %7d %9.3f %9.3f %9.3f %9.3f" $label [llength $times] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

start_report 4_cts.rpt

title "Macro clock lead"
lassign $::macro_lead registers macro_mean lead added
emit "Rising-edge arrival midway between early and late, propagated clocks,"
emit "placement parasitics. Lead is the mean register arrival less the mean"
emit "arrival at the 32 SRAM clock pins."
emit [format "%-10s %12s %12s %10s %10s" corner "registers" "SRAM pins" "lead" target]
foreach scene {slow fast} {
  lassign [macro_lead $scene] registers macro_mean lead
  emit [format "%-10s %12.3f %12.3f %10.3f %10s" $scene $registers $macro_mean $lead \
    [expr {$scene eq "slow" ? $::env(MACRO_CLOCK_LEAD) : "-"}]]
}
emit [format "%-34s %d" "delay cells at the branch root" $added]
emit [format "%-34s %d" "delay cells balancing the groups" $::group_cells]

title "Clock branch trim"
lassign $::gate_trim before_min before_max after_min after_max gates cells
emit "Mean register arrival of each branch (a clock gate, or an ungated leaf"
emit "net of the core clock) at the slow corner (ns)."
emit [format "%-34s %10.3f %10.3f" "before the trim, earliest and latest" $before_min $before_max]
emit [format "%-34s %10.3f %10.3f" "after the trim, earliest and latest" $after_min $after_max]
emit [format "%-34s %10d" "branches with a delay chain" $gates]
emit [format "%-34s %10d" "cells in the chains" $cells]

title "Ring clock latency"
lassign $::ring_balance clk_before ring_before clk_after ring_after ring_cells
emit "Mean register arrival of each clock at the slow corner (ns)."
emit [format "%-34s %10.3f %10.3f" "before the chain, clk and ring_clk" $clk_before $ring_before]
emit [format "%-34s %10.3f %10.3f" "after the chain, clk and ring_clk" $clk_after $ring_after]
emit [format "%-34s %10d" "cells in the chain" $ring_cells]

title "SRAM clock pin arrival"
emit [format "%-28s %10s %10s" pin "slow (ns)" "fast (ns)"]
set fast_arrivals [macro_clock_arrivals fast]
foreach item [macro_clock_arrivals slow] other $fast_arrivals {
  emit [format "%-28s %10.3f %10.3f" [lindex $item 0] [lindex $item 1] [lindex $other 1]]
}

title "Register clock arrival"
emit "Rising edge at each register clock pin, SRAMs left out (ns)."
emit [format "%-22s %7s %9s %9s %9s %9s" "clock, corner" sinks min mean max spread]
foreach scene {slow fast} {
  set found [register_arrivals $scene]
  foreach clock {clk ring_clk} {
    if {![dict exists $found $clock]} { utl::error FLW 966 "No register arrivals of $clock in $scene." }
    spread_row "$clock, $scene" [dict get $found $clock]
  }
}

title "Clock tree cells"
set tree_cells 0
set fanout_worst 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match mclk_* [$inst getName]]} continue
  incr tree_cells
  set net [[$inst findITerm X] getNet]
  set fanout [llength [$net getITerms]]
  incr fanout -1
  if {$fanout > $fanout_worst} { set fanout_worst $fanout }
}
emit [format "%-34s %d" "tree buffers (clkbuf*, mclk_*)" $tree_cells]
emit [format "%-34s %d" "largest tree buffer fanout" $fanout_worst]

title "Clock tree slew"
emit "Worst slew at the input pins of the clock tree, slow corner estimate,"
emit [format "against the constraints' clock-path limit of %.2f ns." 0.23]
emit [format "%-10s %7s %9s %6s  %s" kind pins "worst" over "worst pin"]
set ::tree_slew_over 0
dict for {kind found} [tree_slews 0.23] {
  lassign $found pins worst over unknown worst_pin
  if {$unknown} { utl::error FLW 968 "$unknown $kind pins of the clock tree are unknown to the timer." }
  emit [format "%-10s %7d %9.3f %6d  %s" $kind $pins $worst $over $worst_pin]
  incr ::tree_slew_over $over
}
emit [format "%-34s %d" "repeaters on slow tree nets" $::repeaters]
emit [format "%-34s %d" "tree pins over the limit" $::tree_slew_over]

title "Setup by path group, slow corner"
slack_table slow max

title "Worst clk paths, slow corner"
report_checks -path_delay max -path_group clk -scenes slow -group_path_count 3 \
  -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $::report

title "Hold by path group, fast corner"
slack_table fast min

title "Hold by path group, slow corner"
slack_table slow min

title "Size after the tree and repair"
emit [format "%-34s %10s %10s" item placed repaired]
foreach {key label} {cells "standard cells" buffers "buffers" macros "macros"} {
  emit [format "%-34s %10d %10d" $label [dict get $::before_tree $key] [dict get $::after_tree $key]]
}
emit [format "%-34s %10.2f %10.2f" "utilization (%)" [utilization $::before_tree] [utilization $::after_tree]]

set expected {
  {Macro clock lead}                    {^slow +[0-9.-]+ +[0-9.-]+ +[0-9.-]+ }  1
  {Macro clock lead}                    {^fast +[0-9.-]+ +[0-9.-]+ +[0-9.-]+ }  1
  {Clock branch trim}                   {^after the trim, .* [0-9.]+ +[0-9.]+$} 1
  {Ring clock latency}                  {^after the chain, .* [0-9.]+ +[0-9.]+$} 1
  {SRAM clock pin arrival}              {/A_(BIST_)?CLK +[0-9.-]+ +[0-9.-]+$}  32
  {Register clock arrival}              {^(ring_)?clk, (slow|fast) +[0-9]+ }    4
  {Clock tree cells}                    {^largest tree buffer fanout +[0-9]+$}  1
  {Clock tree slew}                     {^register +[0-9]+ +[0-9.]+ +[0-9]+ }   1
  {Clock tree slew}                     {^tree pins over the limit +[0-9]+$}    1
  {Setup by path group, slow corner}    {^clk +-?[0-9.]+ }                      1
  {Setup by path group, slow corner}    {^ring_clk +-?[0-9.]+ }                 1
  {Worst clk paths, slow corner}        {slack [(](MET|VIOLATED)[)]$}           3
  {Hold by path group, fast corner}     {^clk +-?[0-9.]+ }                      1
  {Hold by path group, slow corner}     {^clk +-?[0-9.]+ }                      1
  {Size after the tree and repair}      {^utilization .* [0-9.]+$}              1
}
check_sections $expected "Clock tree report"
puts "Clock tree report: $::report"
