# ==============================================================================
# check_tm2_spacing.tcl : wide TopMetal2 spacing of the supply grid
# ==============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  set value [string trim $::env($name)]
  if {$name ne "TM2_DATABASE" && ![string is double -strict $value]} {
    error "setting $name is not a number: $value"
  }
  return $value
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set database [setting TM2_DATABASE]
if {![file exists $database]} { error "missing database $database" }
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }
set dbu   [$block getDbUnitsPerMicron]
set tm2   [[[ord::get_db] getTech] findLayer TopMetal2]
if {$tm2 eq "NULL"} { error "no TopMetal2 layer in the technology" }

set min_width   [expr {round([setting TM2_MIN_WIDTH] * $dbu)}]
set min_run     [expr {round([setting TM2_MIN_RUN] * $dbu)}]
set min_spacing [expr {round([setting TM2_MIN_SPACING] * $dbu)}]

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------
# Special wires and block pins of every supply net. A pin drawn over its own
# wire is kept once. Via enclosures lie inside the wires and are left out.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} { lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $tm2} { lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
      }
    }
  }
  foreach {x0 y0 x1 y1} $boxes {
    dict set unique [list $name $x0 $y0 $x1 $y1] 1
  }
}
if {![info exists unique]} { error "no TopMetal2 shape on a supply net" }
set shapes [dict keys $unique]

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------
# Two boxes face each other when they are apart on one axis and overlap on the
# other, and the overlap is their parallel run. Boxes of one net that touch
# are one polygon, so they are not a pair. Width is taken per drawn box. The
# kit's deck sizes the merged layer instead, so a wide region formed only
# where boxes of one net overlap is not seen here.
set checked  0
set failures 0
set shorts   0
set closest  ""
set narrow   ""
set count    [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $min_width}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    set wide_b [expr {min($bx1 - $bx0, $by1 - $by0) > $min_width}]
    set gap_x  [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y  [expr {max($by0 - $ay1, $ay0 - $by1)}]

    if {$gap_x <= 0 && $gap_y <= 0} {
      if {$net_a ne $net_b} {
        puts [format "FAIL TopMetal2 short of %s and %s at (%.3f, %.3f)" $net_a $net_b \
          [expr {double(max($ax0, $bx0)) / $dbu}] [expr {double(max($ay0, $by0)) / $dbu}]]
        incr shorts
      }
      continue
    }
    if {$gap_x > 0 && $gap_y > 0} continue
    set spacing [expr {max($gap_x, $gap_y)}]
    if {$gap_x > 0} {
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } else {
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    }
    if {$run <= $min_run} continue

    # Long narrow pairs show the margin to the width limit
    if {!$wide_a && !$wide_b} {
      if {$narrow eq "" || $spacing < [lindex $narrow 0]} {
        set narrow [list $spacing $net_a $net_b [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]]
      }
      continue
    }

    incr checked
    if {$closest eq "" || $spacing < $closest} { set closest $spacing }
    if {$spacing < $min_spacing} {
      incr failures
      puts [format "FAIL %s (%.3f %.3f %.3f %.3f) and %s (%.3f %.3f %.3f %.3f): %.3f um apart over %.3f um" \
        $net_a {*}[lmap value [list $ax0 $ay0 $ax1 $ay1] { expr {double($value) / $dbu} }] \
        $net_b {*}[lmap value [list $bx0 $by0 $bx1 $by1] { expr {double($value) / $dbu} }] \
        [expr {double($spacing) / $dbu}] [expr {double($run) / $dbu}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set rule [format "wider than %.3f um, run over %.3f um, spacing %.3f um" \
  [expr {double($min_width) / $dbu}] [expr {double($min_run) / $dbu}] [expr {double($min_spacing) / $dbu}]]
set found [expr {$closest eq "" ? "none" : [format "%.3f um" [expr {double($closest) / $dbu}]]}]
puts "TopMetal2 supply shapes: $count, rule: $rule"
puts "Pairs under the rule: $checked, minimum spacing among them: $found"
if {$narrow ne ""} {
  lassign $narrow spacing net_a net_b width
  puts [format "Closest long pair outside the rule: %s and %s, %.3f um apart, %.3f um wide" \
    $net_a $net_b [expr {double($spacing) / $dbu}] [expr {double($width) / $dbu}]]
}

if {$failures || $shorts} {
  puts "FAIL check-tm2: $failures pairs too close, $shorts shorts in $database"
  exit 1
}
puts "PASS check-tm2: $checked pairs of $database"
