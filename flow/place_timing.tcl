# ==============================================================================
# place_timing.tcl : setup repair and timing report after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
# The fitted wire values of the later stages. With the platform's, this repair
# saw the long lattice nets about a sixth light (1.27 ns for 1.49 ns on one
# net), and left them for the tree stage.
source $::env(LAYER_PARASITICS_FILE)

set_thread_count $::env(PLACE_TIMING_THREADS)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/report_helpers.tcl

set before [cell_counts]

# ------------------------------------------------------------------------------
# Port buffers at their ports
# ------------------------------------------------------------------------------
# Scan stitching puts each scan output buffer at the chain's last register, up
# to 2.5 mm from its port, and the repair leaves a port's own net alone, so
# that net kept a 1.5 ns edge. Every buffer that alone drives or loads a port
# moves to the port, and the repair below buffers the net behind it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
detailed_placement
puts "Port buffers moved to their ports: $moved"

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
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set chained [remove_rebuffer_chains]
if {[llength $chained]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}

# A removed chain hands its loads to the driver before it.
estimate_parasitics -placement
repair_design_helper

detailed_placement
check_placement
estimate_parasitics -placement

set after [cell_counts]

# ------------------------------------------------------------------------------
# Report sections
# ------------------------------------------------------------------------------
start_report 3_place_timing.rpt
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
set utilization [list [utilization $before] [utilization $after]]
emit [format "%-34s %10.2f %10.2f" "utilization (%)" {*}$utilization]

# ------------------------------------------------------------------------------
# Section check
# ------------------------------------------------------------------------------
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
check_sections $expected "Placement timing report"

write_db $::env(RESULTS_DIR)/3_place_timing.odb
puts "Placement timing report: $::report"
