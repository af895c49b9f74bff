# ==============================================================================
# tap_report.tcl : TopMetal2 supply tap positions for the top level
# ==============================================================================

if {![info exists ::env(TAP_DATABASE)] || [string trim $::env(TAP_DATABASE)] eq ""} {
  error "setting TAP_DATABASE is missing"
}
set database $::env(TAP_DATABASE)
if {![file exists $database]} { error "missing database $database" }
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Taps per rail and edge, and the least tap width
set expected  {north 3 south 2 east 0 west 0}
set min_width 4.0

# ------------------------------------------------------------------------------
# Tap pins
# ------------------------------------------------------------------------------
set failures 0
set rows {}
foreach rail {VDD VSS} {
  foreach side [dict keys $expected] { set count($rail,$side) 0 }
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    puts "FAIL $rail has no pin"
    incr failures
    continue
  }

  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } else {
        set side inside
      }
      set vertical [expr {$side in {north south}}]
      set x     [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set width [expr {double($vertical ? [$box getDX] : [$box getDY]) / $dbu}]
      set share [expr {($x - double([$die xMin]) / $dbu) * $dbu / [$die dx]}]
      lappend rows [list $rail $side $x $y $width $share $layer]

      if {$layer ne "TopMetal2" || $side eq "inside" || $width < $min_width} {
        puts [format "FAIL %s pin at (%.3f, %.3f) on %s, %s, %.3f um wide" $rail $x $y $layer $side $width]
        incr failures
      } else {
        incr count($rail,$side)
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts [format "Die %.3f x %.3f um, %s" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $database]
puts ""
puts [format "%-5s %-6s %10s %10s %8s %9s  %s" Rail Edge "x (um)" "y (um)" Width Fraction Layer]
foreach row [lsort -index 0 [lsort -index 1 [lsort -real -index 2 $rows]]] {
  puts [format "%-5s %-6s %10.3f %10.3f %8.3f %9.4f  %s" {*}$row]
}
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach rail {VDD VSS} {
  foreach {side number} $expected {
    if {$count($rail,$side) != $number} {
      puts "FAIL $rail has $count($rail,$side) taps on the $side edge, $number expected"
      incr failures
    }
  }
}

if {$failures} {
  puts "FAIL taps: $failures problems in $database"
  exit 1
}
puts "PASS taps: five TopMetal2 taps per rail, three north and two south"
