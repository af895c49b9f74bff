# ==============================================================================
# write_views.tcl : abstract, netlists and timing models
# ==============================================================================

foreach name {VIEWS_DATABASE VIEWS_PART VIEWS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
}
set database $::env(VIEWS_DATABASE)
set part     $::env(VIEWS_PART)
set out      $::env(VIEWS_OUT)
if {![file exists $database]} { error "missing database $database" }

set_thread_count 4

# Rectangles are lists {x0 y0 x1 y1} in database units.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# The parts of rectangle a outside rectangle b: below, above, left, right.
proc subtract {a b} {
  if {![overlaps $a $b]} { return [list $a] }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set parts {}
  if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
  set low  [expr {max($ay0, $by0)}]
  set high [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend parts [list $ax0 $low $bx0 $high] }
  if {$bx1 < $ax1} { lappend parts [list $bx1 $low $ax1 $high] }
  return $parts
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
if {$part eq "abstract"} {
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $database" }
  set tech [[ord::get_db] getTech]
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  write_abstract_lef -bloat_occupied_layers $out/work/cce_full.lef

  # TopMetal2 obstruction
  # Metal1 to Metal5 carry signal routing over the whole core and TopMetal1
  # lies 0.83 um above Metal5, so those layers stay covered. TopMetal2 holds
  # only the grid, so it is obstructed over the block's own shapes, grown by
  # the 5 um of the kit's TM2.bR rule, which the technology LEF does not
  # carry. The ten tap pins are cut out again so that the chip reaches them.
  set layer [$tech findLayer TopMetal2]
  set clearance [expr {round(5.0 * $dbu)}]

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set used [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
        } else {
          set used [expr {[$box getTechLayer] eq $layer}]
        }
        if {$used} { lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  # Signal routing is limited to Metal5, so a signal wire on TopMetal2 is an
  # error here rather than a shape to obstruct.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set reached [[$decoder getVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set reached [[$decoder getTechVia] getTopLayer]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set reached [$decoder getLayer]
      } else {
        continue
      }
      if {[$reached getNumber] >= [$layer getNumber]} {
        error "net [$net getName] is routed on [$reached getName]"
      }
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq $layer} {
        error "[$inst getName] ([[$inst getMaster] getName]) has a TopMetal2 obstruction, which the abstract does not place"
      }
    }
  }
  if {![llength $shapes]} { error "no TopMetal2 shape in $database" }

  set grown {}
  foreach shape $shapes {
    set on_pin 0
    foreach pin $pins {
      if {[inside $shape $pin]} { set on_pin 1; break }
    }
    if {$on_pin} continue
    lassign $shape x0 y0 x1 y1
    lassign $die_rect dx0 dy0 dx1 dy1
    lappend grown [list [expr {max($x0 - $clearance, $dx0)}] [expr {max($y0 - $clearance, $dy0)}] \
                        [expr {min($x1 + $clearance, $dx1)}] [expr {min($y1 + $clearance, $dy1)}]]
  }

  # Via enclosures lie on their straps, so most grown rectangles lie inside
  # another one and are dropped.
  set grown [lsort -unique $grown]
  set kept {}
  foreach rect [lsort -command {apply {{a b} {
      set area_a [expr {([lindex $a 2] - [lindex $a 0]) * double([lindex $a 3] - [lindex $a 1])}]
      set area_b [expr {([lindex $b 2] - [lindex $b 0]) * double([lindex $b 3] - [lindex $b 1])}]
      expr {$area_a < $area_b ? 1 : $area_a > $area_b ? -1 : 0}
    }}} $grown] {
    set covered 0
    foreach other $kept {
      if {[inside $rect $other]} { set covered 1; break }
    }
    if {!$covered} { lappend kept $rect }
  }

  set obstruction {}
  foreach rect $kept {
    set parts [list $rect]
    foreach pin $pins {
      set next {}
      foreach piece $parts { lappend next {*}[subtract $piece $pin] }
      set parts $next
    }
    lappend obstruction {*}$parts
  }
  puts "TopMetal2 obstruction: [llength $shapes] shapes, [llength $kept] grown rectangles, [llength $obstruction] after the [llength $pins] pins"

  # Replace the full TopMetal2 rectangle of the stock abstract
  # The antenna areas of the pins are added by lef_antenna.py, which writes
  # cce.lef from this file.
  set source [open $out/work/cce_full.lef]
  set text [read $source]
  close $source
  set full [format "    LAYER TopMetal2 ;\n     RECT  %s ;\n" [join [lmap value $die_rect {format %g [expr {$value / double($dbu)}]}] " "]]
  if {[string first $full $text] < 0} { error "the stock abstract has no full TopMetal2 obstruction to replace" }
  set rects "    LAYER TopMetal2 ;\n"
  foreach rect [lsort -real -index 1 [lsort -real -index 0 $obstruction]] {
    append rects [format "     RECT  %s ;\n" [join [lmap value $rect {format %g [expr {$value / double($dbu)}]}] " "]]
  }
  set target [open $out/work/cce_obstructed.lef w]
  puts -nonewline $target [string map [list $full $rects] $text]
  close $target

  # Netlists
  # Masters without a signal pin (fill, decap, well tap, end cap) have no
  # place in a logical netlist. Antenna diodes stay, because they connect to
  # signal nets and the SPEF names their pins.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
  set left_out 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
  }
  puts "Physical-only instances: $left_out of [llength [$block getInsts]]"

  write_verilog -remove_cells $physical $out/cce.v
  write_verilog -include_pwr_gnd $out/cce_physical.v
  exit
}

# ------------------------------------------------------------------------------
# Corner libraries and database
# ------------------------------------------------------------------------------
foreach name {VIEWS_LIBS VIEWS_SDC VIEWS_PARASITICS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
}
if {$part ni {slow typ fast}} { error "unknown part $part" }

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
switch $::env(VIEWS_PARASITICS) {
  signoff {
    # The sign-off run's own extraction of this database at this corner, so
    # that the model times exactly the parasitics that were signed off.
    set spef $::env(VIEWS_SPEF)
    if {![file exists $spef]} { error "missing parasitics $spef" }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider eq ""} { error "$spef has no DIVIDER" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  }
  placement {
    source $::env(VIEWS_RC)
    estimate_parasitics -placement
  }
  default {
    error "unknown parasitics source $::env(VIEWS_PARASITICS)"
  }
}

# ------------------------------------------------------------------------------
# Constraints and timing model
# ------------------------------------------------------------------------------
# The port budgets of the SDC measure the propagated clock arrival, which
# needs the parasitics above and this flag before the file is read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# Mean clock arrival at the registers, which the port budgets count from
set arrival [open $out/work/arrival_$part.txt w]
foreach clock {clk ring_clk} {
  puts $arrival [format "%-5s %-9s %.4f" $part $clock [mean_clock_arrival $clock]]
}
close $arrival

write_timing_model -library_name cce_$part -cell_name cce $out/cce_$part.lib
