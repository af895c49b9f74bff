# ==============================================================================
# fill_database.tcl : metal fill of the final database
# ==============================================================================

foreach name {FILL_SOURCE FILL_LIST FILL_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill_database: $name is not set"
  }
}

read_db $::env(FILL_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {[llength [$block getFills]] > 0} {
  error "fill_database: $::env(FILL_SOURCE) already holds [llength [$block getFills]] fill shapes"
}

# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------
# The list is in the GDS's units. Both files come from the same layout, so a
# different unit means a wrong pair of inputs.
set listing [open $::env(FILL_LIST)]
gets $listing header
if {![regexp {^# dbu ([0-9.e-]+)$} $header -> dbu]} {
  error "fill_database: no unit line in $::env(FILL_LIST)"
}
if {abs($dbu * [$block getDbUnitsPerMicron] - 1.0) > 1e-9} {
  error "fill_database: list unit $dbu um against [$block getDbUnitsPerMicron] per um"
}

set count 0
while {[gets $listing line] >= 0} {
  if {[llength $line] != 5 || [lsearch -not -regexp [lrange $line 1 end] {^-?[0-9]+$}] >= 0} {
    error "fill_database: cannot read '$line'"
  }
  lassign $line name x1 y1 x2 y2
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
    if {$layers($name) eq "NULL"} { error "fill_database: no layer $name" }
    set counts($name) 0
  }
  odb::dbFill_create $block 0 0 $layers($name) $x1 $y1 $x2 $y2
  incr counts($name)
  incr count
}
close $listing

if {$count == 0} {
  error "fill_database: $::env(FILL_LIST) holds no fill"
}
foreach name [lsort [array names counts]] {
  puts [format "%-10s %9d fill shapes" $name $counts($name)]
}

write_db $::env(FILL_RESULT)
if {[info exists ::env(FILL_DEF)] && $::env(FILL_DEF) ne ""} {
  write_def $::env(FILL_DEF)
}
