# ==============================================================================
# outline.tcl : die and core, fixed at RTL freeze
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------------------
# ABC buffers are removed later in the floorplan stage, so they are left out
# of the area that sizes the core.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]
puts [format "Core at %d%%        %.2f x %.2f um" $::env(CORE_UTILIZATION) $core_width $core_height]

# The outline is fixed at RTL freeze, so a later RTL change keeps
# the pins and taps where they are and moves the utilization instead.
set core_width  2175.36
set core_height 1360.80

# ------------------------------------------------------------------------------
# Die and core boxes
# ------------------------------------------------------------------------------
# Rows and tracks count from the die origin, so both margins are whole sites
# and whole rows.
set margin_x   [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y   [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Synthesized cells  %d (buffers aside)" $cell_count]
puts [format "Cell area          %.0f um2" $cell_area]
puts [format "Macro area         %.0f um2" $macro_area]
puts [format "Core               %.2f x %.2f um" $core_width $core_height]
puts [format "Utilization        %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
