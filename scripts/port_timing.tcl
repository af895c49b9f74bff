# ==============================================================================
# port_timing.tcl : timed checks of each port in one mode
# ==============================================================================

foreach name {PORT_TIMING_MODE PORT_TIMING_DATABASE PORT_TIMING_OUT PROJECT_ROOT PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "port_timing: $name is not set" }
}
set mode     $::env(PORT_TIMING_MODE)
set database $::env(PORT_TIMING_DATABASE)
set sdc      [file join $::env(PROJECT_ROOT) constraints $mode.sdc]

set liberty_files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach words {32 48 64} {
  lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x${words}_c2_bm_bist_slow_1p08V_125C.lib
}
foreach path [list {*}$liberty_files $database $sdc] {
  if {![file exists $path]} { error "port_timing: missing input $path" }
}

foreach path $liberty_files {
  read_liberty $path
}
read_db $database
read_sdc $sdc

# ------------------------------------------------------------------------------
# Constrained paths from inputs and to outputs
# ------------------------------------------------------------------------------
set out [open $::env(PORT_TIMING_OUT) w]
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]]
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set timed {}
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    lappend timed [expr {[llength $paths] ? "timed" : "untimed"}]
  }
  puts $out [format "%-22s %-6s %-6s %-8s %s" $name $mode $direction {*}$timed]
}
close $out
