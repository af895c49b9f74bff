# ==============================================================================
# taps.tcl : TopMetal2 supply taps on the north and south edges
# ==============================================================================

global dbu tm1 tm2

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set m5       [$tech findLayer Metal5]
set tm1      [$tech findLayer TopMetal1]
set tm2      [$tech findLayer TopMetal2]
set top_via1 [$tech findVia TopVia1EWNS]
set top_via2 [$tech findVia TopVia2EWNS]
set width    [expr {round($::env(TAP_WIDTH) * $dbu)}]
set gap      [expr {round(3.0 * $dbu)}]

# ------------------------------------------------------------------------------
# Grid queries
# ------------------------------------------------------------------------------
# Boxes of one net on one layer, by the shape type that pdngen gave them.
proc grid_boxes {net layer type} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq $type} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# The wide TopMetal1 strap of the net whose centre lies nearest to x. The
# narrower straps between them carry no tap.
proc nearest_strap {net x} {
  set best ""
  foreach box [grid_boxes $net $::tm1 STRIPE] {
    if {[$box getDX] < round(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])} continue
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
  }
  return $best
}

# The TopVia1 and TopVia2 vias of the net whose centres lie inside a box.
proc top_vias_inside {net x0 y0 x1 y1} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getTopLayer] getName] ni {TopMetal1 TopMetal2}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { lappend found $box }
    }
  }
  return $found
}

# Cut centres on the pitch between two limits, centred on the 10 nm grid.
proc cut_centers {low high step} {
  if {$high < $low} { return {} }
  set count  [expr {($high - $low) / $step + 1}]
  set first  [expr {$low + (($high - $low) - ($count - 1) * $step) / 20 * 10}]
  set places {}
  for {set i 0} {$i < $count} {incr i} { lappend places [expr {$first + $i * $step}] }
  return $places
}

# Single-cut vias on the cut pitch, with their centres inside a box.
proc via_array {swire via step x0 y0 x1 y1} {
  set step [expr {round($step * $::dbu)}]
  set cuts 0
  foreach y [cut_centers $y0 $y1 $step] {
    foreach x [cut_centers $x0 $x1 $step] {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr cuts
    }
  }
  return $cuts
}

proc shrink {box dx dy} {
  lassign $box x0 y0 x1 y1
  set dx [expr {round($dx * $::dbu)}]
  set dy [expr {round($dy * $::dbu)}]
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]]
}

proc tap_pin {net x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::tm2 $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Ring sides
# ------------------------------------------------------------------------------
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach net [list $vdd $vss] {
  set low  ""
  set high ""
  foreach box [grid_boxes $net $tm2 RING] {
    if {$low eq "" || [$box yMin] < [$low yMin]} { set low $box }
    if {$high eq "" || [$box yMax] > [$high yMax]} { set high $box }
  }
  set ring([$net getName],south) $low
  set ring([$net getName],north) $high
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# The net of the outer ring reaches the edge on TopMetal2 alone. The inner net
# crosses under the outer ring on a TopMetal1 bridge, because both ring sides
# are TopMetal2.
#
# Every tap then continues on TopMetal1, at the tap's width, 40 um past its own
# ring. A tap's current enters the grid within that reach, through the ring,
# the first TopMetal2 stripe and the Metal5 straps of the macro below, which is
# more than pdngen's two- and three-cut vias on a single strap can carry.
set reach [expr {round(40.0 * $dbu)}]
set sources {}
foreach {side fractions} [list north $::env(TAPS_NORTH) south $::env(TAPS_SOUTH)] {
  if {$side eq "north"} {
    set outer [expr {[$ring(VDD,north) yMax] > [$ring(VSS,north) yMax] ? "VDD" : "VSS"}]
  } else {
    set outer [expr {[$ring(VDD,south) yMin] < [$ring(VSS,south) yMin] ? "VDD" : "VSS"}]
  }
  set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]

  foreach fraction $fractions {
    set center [expr {[$die xMin] + round($fraction * [$die dx])}]
    foreach name {VDD VSS} {
      set net    [$block findNet $name]
      set strap  [nearest_strap $net $center]
      set x0     [expr {$strap - $width / 2}]
      set x1     [expr {$strap + $width / 2}]
      set swire  [odb::dbSWire_create $net ROUTED]
      set own    $ring($name,$side)
      set other  $ring($outer,$side)

      if {$side eq "north"} {
        set edge    [$die yMax]
        set pad0    [expr {$name eq $outer ? [$own yMin] : [$other yMax] + $gap}]
        set pad     [list $x0 $pad0 $x1 $edge]
        set start   [expr {$name eq $outer ? [$own yMax] : $edge}]
        set landing [list $x0 [expr {[$own yMin] - $reach}] $x1 $start]
      } else {
        set edge    [$die yMin]
        set pad1    [expr {$name eq $outer ? [$own yMax] : [$other yMin] - $gap}]
        set pad     [list $x0 $edge $x1 $pad1]
        set start   [expr {$name eq $outer ? [$own yMin] : $edge}]
        set landing [list $x0 $start $x1 [expr {[$own yMax] + $reach}]]
      }

      # Landing
      # pdngen's strap vias under the landing are removed first, because the
      # full arrays would overlap their cuts (TV1.b, TV2.b).
      foreach box [top_vias_inside $net {*}$landing] {
        odb::dbSBox_destroy $box
      }
      lassign $landing lx0 ly0 lx1 ly1
      set crossings {}
      foreach layer [list $tm2 $m5] {
        foreach type {RING STRIPE} {
          foreach box [grid_boxes $net $layer $type] {
            set cx0 [expr {max($lx0, [$box xMin])}]
            set cy0 [expr {max($ly0, [$box yMin])}]
            set cx1 [expr {min($lx1, [$box xMax])}]
            set cy1 [expr {min($ly1, [$box yMax])}]
            if {$cx0 < $cx1 && $cy0 < $cy1} { lappend crossings [list $layer $cx0 $cy0 $cx1 $cy1] }
          }
        }
      }
      odb::dbSBox_create $swire $tm1 {*}$landing STRIPE

      # Via arrays
      # TopVia1's TopMetal1 square (1.5 um) is larger than its Metal5 square
      # (0.62 um), so its centres keep to the landing and to the strap apart.
      set cuts 0
      foreach crossing $crossings {
        set layer [lindex $crossing 0]
        set box   [lrange $crossing 1 end]
        if {$layer eq $tm2} {
          incr cuts [via_array $swire $top_via2 1.96 {*}[shrink $box 0.95 0.95]]
        } else {
          lassign [shrink $box 0.75 0.31] cx0 cy0 cx1 cy1
          set low  [expr {$ly0 + round(0.75 * $dbu)}]
          set high [expr {$ly1 - round(0.75 * $dbu)}]
          incr cuts [via_array $swire $top_via1 0.84 $cx0 [expr {max($cy0, $low)}] $cx1 [expr {min($cy1, $high)}]]
        }
      }

      # Pad and pin
      odb::dbSBox_create $swire $tm2 {*}$pad STRIPE
      tap_pin $net {*}$pad
      if {$name eq $inner} {
        incr cuts [via_array $swire $top_via2 1.96 {*}[shrink $pad 0.95 0.95]]
      }

      set x [expr {double($strap) / $dbu}]
      set y [expr {double([lindex $pad 1] + [lindex $pad 3]) / 2 / $dbu}]
      lappend sources [list $name $x $y $cuts]
    }
  }
}

# ------------------------------------------------------------------------------
# Report and supply check
# ------------------------------------------------------------------------------
foreach source $sources {
  puts [format "Tap %-4s TopMetal2  x %9.3f  y %9.3f  cuts %4d" {*}$source]
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
