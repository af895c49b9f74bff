# ==============================================================================
# fill_parasitics.tcl : extraction with the metal fill grounded
# ==============================================================================

foreach name {FILL_SOURCE FILL_LIST FILL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill_parasitics: $name is not set"
  }
}

read_db $::env(FILL_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Fill as supply wires
# ------------------------------------------------------------------------------
# OpenRCX reads no fill shapes of the database, and it has no floating
# conductor. It takes supply wires as ground, so the fill goes in as wires of
# VSS. Each net then carries its coupling to the fill as grounded capacitance,
# which bounds floating fill from above.
set listing [open $::env(FILL_LIST)]
gets $listing header
if {![regexp {^# dbu ([0-9.e-]+)$} $header -> dbu]} {
  error "fill_parasitics: no unit line in $::env(FILL_LIST)"
}
if {abs($dbu * [$block getDbUnitsPerMicron] - 1.0) > 1e-9} {
  error "fill_parasitics: list unit $dbu um against [$block getDbUnitsPerMicron] per um"
}

set ground [$block findNet VSS]
if {$ground eq "NULL"} { error "fill_parasitics: no net VSS" }
set wire  [odb::dbSWire_create $ground ROUTED]
set count 0
while {[gets $listing line] >= 0} {
  if {[llength $line] != 5 || [lsearch -not -regexp [lrange $line 1 end] {^-?[0-9]+$}] >= 0} {
    error "fill_parasitics: cannot read '$line'"
  }
  lassign $line name x1 y1 x2 y2
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
    if {$layers($name) eq "NULL"} { error "fill_parasitics: no layer $name" }
  }
  odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
  incr count
}
close $listing
if {$count == 0} { error "fill_parasitics: $::env(FILL_LIST) holds no fill" }
puts "fill_parasitics: $count fill shapes on VSS"

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit's rules file holds no via resistance. These are the values that the
# sign-off extraction sets, so that only the fill differs.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts { [$tech findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
