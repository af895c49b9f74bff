# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

set failures 0

proc result {ok item detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr ::failures }
}

# A group whose evaluation stops on an error fails as a whole.
proc group {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "not evaluated: $message"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flow setting $name is missing"
  }
  return [string trim $::env($name)]
}

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value]} { error "flow setting $name is not a number: $value" }
  return $value
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set placed  $::env(RESULTS_DIR)/3_place.odb
set synth   $::env(RESULTS_DIR)/1_synth.odb
set config  [setting PROJECT_ROOT]/signoff/cce.toml
foreach file [list $placed $synth $config] {
  if {![file exists $file]} { utl::error FLW 950 "Missing input $file." }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [box [$block getDieArea]]
set core  [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set halo      [expr {round([number MACRO_HALO] * $dbu)}]

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------
group utilization {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth
  set area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area   [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * $area / $core_area}]
  set target      [number CORE_UTILIZATION]
  set tolerance   [number UTILIZATION_TOLERANCE]
  result [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.2f %% of the core at synthesis, target %s +/- %s" $utilization $target $tolerance]

  # Outline of the RTL freeze
  set die_size [format "%.2f x %.2f" [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]
  result [expr {$die_size eq "2256.00 x 1443.96"}] outline "die $die_size um, frozen at 2256.00 x 1443.96 um"

  set aspect [expr {double($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
  set target [number CORE_ASPECT_RATIO]
  result [expr {abs($aspect / $target - 1.0) <= 0.02}] aspect \
    [format "height over width %.3f, target %s, core %.1f x %.1f um" $aspect $target \
      [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]]]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "     %-22s %.2f %% with scan, ties and repair buffers" "placed utilization" \
    [expr {100.0 * $placed_area / $core_area}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Each macro has its master and orientation, lies inside the core on the
# manufacturing grid, overlaps no other macro, keeps its halo free of cells
# and has open placement rows in front of its pin edge.
set macro_table {
  SHP_R RM_IHPSG13_1P_256x32_c2_bm_bist R0   SHP_G RM_IHPSG13_1P_256x32_c2_bm_bist R0
  SHP_B RM_IHPSG13_1P_256x32_c2_bm_bist MX   TRK_R RM_IHPSG13_1P_256x32_c2_bm_bist R0
  TRK_G RM_IHPSG13_1P_256x32_c2_bm_bist MX   TRK_B RM_IHPSG13_1P_256x32_c2_bm_bist MX
  LAT_0 RM_IHPSG13_1P_256x48_c2_bm_bist R0   LAT_1 RM_IHPSG13_1P_256x48_c2_bm_bist R0
  LAT_2 RM_IHPSG13_1P_256x48_c2_bm_bist MX   LAT_3 RM_IHPSG13_1P_256x48_c2_bm_bist MX
  LAT_4 RM_IHPSG13_1P_256x48_c2_bm_bist R0   LAT_5 RM_IHPSG13_1P_256x48_c2_bm_bist R0
  LAT_6 RM_IHPSG13_1P_256x48_c2_bm_bist MX   LAT_7 RM_IHPSG13_1P_256x48_c2_bm_bist MX
  DTH_0 RM_IHPSG13_1P_256x64_c2_bm_bist R0   DTH_1 RM_IHPSG13_1P_256x64_c2_bm_bist MX
}

set macros [dict create]
group macros {
  set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  result [expr {[llength $blocks] == [llength $macro_table] / 3}] "macro count" \
    "[llength $blocks] macros, [expr {[llength $macro_table] / 3}] expected"

  foreach {name master orient} $macro_table {
    set found [lmap inst $blocks { expr {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
      result 0 "macro $name" "[llength $found] instances match"
      continue
    }
    set inst [lindex $found 0]
    dict set macros $name $inst
    set bbox [box [$inst getBBox]]
    lassign $bbox x0 y0 x1 y1
    set problems {}
    if {[[$inst getMaster] getName] ne $master} { lappend problems "master [[$inst getMaster] getName]" }
    if {[$inst getOrient] ne $orient} { lappend problems "orientation [$inst getOrient], $orient expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend problems "outside the core" }
    if {$x0 % 5 || $y0 % 5} { lappend problems "off the manufacturing grid" }
    foreach other $blocks {
      if {$other ne $inst && [overlaps $bbox [box [$other getBBox]]]} { lappend problems "overlaps [$other getName]" }
    }

    # Strip of 20 um beyond the halo on the pin side
    set depth [expr {20 * $dbu}]
    if {$orient eq "R0"} {
      set strip [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]]
    } else {
      set strip [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]]
    }
    lassign $strip sx0 sy0 sx1 sy1
    if {$sy0 < $core_y0 || $sy1 > $core_y1} { lappend problems "pins face the core edge" }
    foreach other $blocks {
      if {[overlaps $strip [box [$other getBBox]]]} { lappend problems "pins face [$other getName]" }
    }
    set covered 0
    foreach row [$block getRows] {
      lassign [box [$row getBBox]] rx0 ry0 rx1 ry1
      if {[overlaps $strip [list $rx0 $ry0 $rx1 $ry1]]} {
        incr covered [expr {min($rx1, $sx1) - max($rx0, $sx0)}]
      }
    }
    set rows_in_strip [expr {int(($sy1 - $sy0) / [[[lindex [$block getRows] 0] getSite] getHeight])}]
    if {$covered < 0.5 * ($sx1 - $sx0) * max(1, $rows_in_strip)} { lappend problems "no placement rows in front of the pins" }

    result [expr {![llength $problems]}] "macro $name" \
      [expr {[llength $problems] ? [join $problems ", "] : [format "%s at (%.2f, %.2f)" $orient [um $x0] [um $y0]]}]
  }
}

group keep-out {
  set halos [lmap inst [dict values $macros] {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  }]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set bbox [box [$inst getBBox]]
    foreach keep_out $halos {
      if {[overlaps $bbox $keep_out]} { lappend intruders [$inst getName]; break }
    }
  }
  result [expr {![llength $intruders]}] "macro keep-out" \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside, first [lindex $intruders 0]" : [format "no cell within %.1f um of a macro" [um $halo]]}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_sides {
  pix_in_*   west   pix_out_*  east   fb_in_*    east   fb_out_*   west
  ring_in_*  south  ring_out_* south  ring_clk   south  ring_rst_n south
  clk        west   rst_n      west   test_mode  west   scan_en    west
  scan_in*   west   scan_out*  west   mbist_*    west
}

set pin_centers [dict create]
group pins {
  set min_level [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
  set max_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
  set misplaced {}
  set unmatched {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq ""} { lappend unmatched $name; continue }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box $shape] x0 y0 x1 y1
    set side [expr {$x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y0 == $die_y0 ? "south" : $y1 == $die_y1 ? "north" : "inside"}]
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$side ne $expected} { lappend misplaced "$name on $side" }
    if {$level < $min_level || $level > $max_level} { lappend misplaced "$name on [[$shape getTechLayer] getName]" }
    dict set pin_centers $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $side]
    incr count
  }
  result [expr {![llength $unmatched]}] "pin interfaces" \
    [expr {[llength $unmatched] ? "no interface for [join $unmatched {, }]" : "every signal port belongs to an interface"}]
  result [expr {![llength $misplaced]}] "pin sides" \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$count pins on their edges and layers"}]

  # Each bus bit leaves at the height at which it enters
  set skewed {}
  foreach name [dict keys $pin_centers fb_in_*] {
    set partner [string map {fb_in_ fb_out_} $name]
    if {![dict exists $pin_centers $partner] ||
        [lindex [dict get $pin_centers $name] 1] != [lindex [dict get $pin_centers $partner] 1]} {
      lappend skewed $name
    }
  }
  result [expr {![llength $skewed]}] "bus pin alignment" \
    [expr {[llength $skewed] ? "[llength $skewed] bits misaligned, first [lindex $skewed 0]" : "144 bits straight across"}]

  # South pins sit in a gap of the south macro row
  set blocked {}
  foreach name [dict keys $pin_centers] {
    lassign [dict get $pin_centers $name] x y side
    if {$side ne "south"} continue
    foreach inst [dict values $macros] {
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      if {$y0 == $core_y0 && $x >= $x0 && $x <= $x1} { lappend blocked $name }
    }
  }
  result [expr {![llength $blocked]}] "south pin gap" \
    [expr {[llength $blocked] ? "behind a macro: [join $blocked {, }]" : "ring, ring clock and ring reset pins in a row gap"}]
}

# ------------------------------------------------------------------------------
# Bus stages
# ------------------------------------------------------------------------------
group "bus stages" {
  set band_bottom [lindex [box [[dict get $macros SHP_B] getBBox]] 3]
  set band_top    [lindex [box [[dict get $macros LAT_6] getBBox]] 1]
  foreach {stage fraction} {u_bus_stage1 0.667 u_bus_stage2 0.333} {
    set xs {}
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match "${stage}\[./\]*" [$inst getName]]} continue
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2.0}]
      if {$y0 < $band_bottom || $y1 > $band_top} { incr outside }
    }
    if {![llength $xs]} { error "no cells of $stage" }
    set position [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - $die_x0) / $die_width}]
    result [expr {abs($position - $fraction) <= 0.05 && !$outside}] "bus $stage" \
      [format "%d cells centred at %.3f of the width, %d outside band S" [llength $xs] $position $outside]
  }
}

# ------------------------------------------------------------------------------
# Timer queries
# ------------------------------------------------------------------------------
# Ports and registers that drive a net through combinational cells
proc start_points {net} {
  set starts {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] { lappend starts [$bterm getName] }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL" ||
          [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend starts [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return [lsort -unique $starts]
}

# Inputs without an input delay and unconstrained endpoints, as check_setup
# lists them. Any other line of its report is unexpected.
proc setup_report {} {
  set report [file join $::env(REPORTS_DIR) check_floorplan_setup.txt]
  check_setup -verbose -unconstrained_endpoints -no_input_delay > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set found [dict create inputs {} endpoints {}]
  set section ""
  foreach line $lines {
    if {[regexp {input ports? missing set_input_delay} $line]} { set section inputs; continue }
    if {[regexp {unconstrained endpoints?} $line]} { set section endpoints; continue }
    if {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      dict lappend found $section $name
    } elseif {[string trim $line] ne ""} {
      error "unparsed check_setup line: $line"
    }
  }
  return $found
}

set setup [setup_report]
set ::asynchronous [dict get $setup inputs]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains are traced from each scan input through buffers to scan data pins,
# lockup latches and finally the scan output of the same index.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "SCD" || ([[$inst getMaster] getName] eq $::env(LOCKUP_LATCH) && $pin eq "D")} {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
  }
  return $found
}

# The clock port behind a register, through clock gates and buffers
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} break
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port behind [$inst getName]"
}

# A synchronizer's first stage has a D cone that starts at an asynchronous
# input, a tie cell or a register of the other clock.
proc first_stage {inst} {
  set domain [clock_of $inst]
  foreach start [start_points [[$inst findITerm D] getNet]] {
    set other [$::block findInst $start]
    if {$other eq "NULL"} {
      if {$start in $::asynchronous} { return 1 }
    } elseif {[string match sg13g2_tie* [[$other getMaster] getName]]} {
      return 1
    } elseif {[$other findITerm CLK] ne "NULL" && [clock_of $other] ne $domain} {
      return 1
    }
  }
  return 0
}

group "scan chains" {
  set expected [number SCAN_CHAINS]
  set scan_cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]} }]
  set inputs [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]} }]
  set lengths {}
  set stitched 0
  set broken {}
  foreach input [lsort -dictionary [lmap bterm $inputs { $bterm getName }]] {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set previous ""
    set latched 0
    set end ""
    for {set step 0} {$step <= [llength $scan_cells] + 16} {incr step} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} { lappend broken "$input splits into [llength $loads] after $length cells"; break }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} { set end [$load getName]; break }
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq $::env(LOCKUP_LATCH)} {
        set latched 1
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {$previous ne "" && !$latched && [clock_of $previous] eq "ring_clk" && [clock_of $inst] eq "clk"} {
        lappend broken "$input enters the core clock at [$inst getName] without a lockup latch"
      }
      incr length
      set latched 0
      set previous $inst
      set net [[$inst findITerm Q] getNet]
    }
    set index [string map {scan_in scan_out} $input]
    if {$end ne $index} { lappend broken "$input ends at [expr {$end eq {} ? {nothing} : $end}]" }
    if {$previous ne "" && [first_stage $previous]} { lappend broken "$input ends on synchronizer stage [$previous getName]" }
    lappend lengths $length
    incr stitched $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  result [expr {[llength $lengths] == $expected}] "scan chain count" "[llength $lengths] chains, $expected expected"
  result [expr {$longest - $shortest <= 1}] "scan chain balance" "lengths $shortest to $longest"
  result [expr {$stitched == [llength $scan_cells]}] "scan coverage" "$stitched of [llength $scan_cells] scan cells on a chain"
  result [expr {![llength $broken]}] "scan chain ends" \
    [expr {[llength $broken] ? [join $broken ", "] : "each chain runs from scan_in to scan_out of its index"}]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5 and the grid on its own four layers.
group "routing layers" {
  set top [setting MAX_ROUTING_LAYER]
  set bottom [setting MIN_ROUTING_LAYER]
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  result [expr {$top eq "Metal5" && $bottom in $signal_layers}] "signal layer range" "$bottom to $top"

  set high {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [[$net getWire] getShapes] { [$shape getTechLayer] getName }]] {
      if {$layer ni $signal_layers && ![string match Via* $layer]} { lappend high "[$net getName] on $layer" }
    }
  }
  result [expr {![llength $high]}] "signal wires" \
    [expr {[llength $high] ? [join [lrange $high 0 4] ", "] : "none above $top"}]

  set grid_layers {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { lappend grid_layers [[$shape getTechLayer] getName] }
      }
    }
  }
  set grid_layers [lsort -unique $grid_layers]
  set allowed {Metal1 Metal5 TopMetal1 TopMetal2}
  set stray [lmap layer $grid_layers { expr {$layer in $allowed ? [continue] : $layer} }]
  result [expr {![llength $stray]}] "grid layers" \
    [expr {[llength $stray] ? "straps on [join $stray {, }]" : [join $grid_layers ", "]}]
}

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------
# Five TopMetal2 pins per rail, three on the north edge and two on the south
# edge at the stated fractions of the width, each at least 4 um wide. The
# sources in the sign-off configuration must lie on them.
group "supply taps" {
  set north [setting TAPS_NORTH]
  set south [setting TAPS_SOUTH]
  set sources [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    power = tomllib.load(handle)["power"]["sources"]
for net, points in sorted(power.items()):
    for layer, x, y in points:
        print(net, layer, x, y)
} $config]

  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { result 0 "taps $name" "no $name pin"; continue }
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { lappend shapes $shape }
    }
    set problems {}
    set found [dict create north {} south {}]
    foreach shape $shapes {
      lassign [box $shape] x0 y0 x1 y1
      if {[[$shape getTechLayer] getName] ne "TopMetal2"} { lappend problems "pin on [[$shape getTechLayer] getName]" }
      if {$x1 - $x0 < 4 * $dbu} { lappend problems [format "pin %.2f um wide" [um [expr {$x1 - $x0}]]] }
      set fraction [expr {(($x0 + $x1) / 2.0 - $die_x0) / $die_width}]
      if {$y1 == $die_y1} {
        dict lappend found north $fraction
      } elseif {$y0 == $die_y0} {
        dict lappend found south $fraction
      } else {
        lappend problems "pin off the north and south edges"
      }
    }
    foreach {side targets} [list north $north south $south] {
      set fractions [lsort -real [dict get $found $side]]
      if {[llength $fractions] != [llength $targets]} {
        lappend problems "[llength $fractions] pins on the $side edge, [llength $targets] expected"
        continue
      }
      foreach fraction $fractions target $targets {
        if {abs($fraction - $target) > 0.015} { lappend problems [format "$side pin at %.3f, %s expected" $fraction $target] }
      }
    }
    result [expr {![llength $problems] && [llength $shapes] == 5}] "taps $name" \
      [expr {[llength $problems] ? [join $problems ", "] : "[llength $shapes] TopMetal2 pins at [lmap f [lsort -real [dict get $found north]] {format %.3f $f}] north, [lmap f [lsort -real [dict get $found south]] {format %.3f $f}] south"}]

    set listed 0
    set stray {}
    foreach {net layer x y} $sources {
      if {$net ne $name} continue
      incr listed
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set hit 0
      foreach shape $shapes {
        lassign [box $shape] x0 y0 x1 y1
        if {$layer eq [[$shape getTechLayer] getName] && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set hit 1 }
      }
      if {!$hit} { lappend stray "$layer $x $y" }
    }
    set centers [lmap shape $shapes {
      lassign [box $shape] x0 y0 x1 y1
      format {["TopMetal2", %.3f, %.3f]} [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]
    }]
    result [expr {$listed == [llength $shapes] && ![llength $stray]}] "sources $name" \
      [expr {[llength $stray] ? "not on a tap: [join $stray {, }]. Taps: [join $centers {, }]" : "$listed sources in cce.toml, each on a tap"}]
  }
}

group supplies {
  foreach name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $name} message]}]
    result $ok "supply $name" [expr {$ok ? "every placed cell and macro connected" : $message}]
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The flow's timer counts an endpoint that only an asynchronous input reaches
# as unconstrained, although set_max_delay bounds it. Such endpoints pass here
# when every start point is an input without an input delay, since the early
# sign-off run holds each of those inputs to its bound.
group constraints {
  set open {}
  foreach name [dict get $setup endpoints] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "unparsed endpoint $name" }
    set inst [$block findInst $inst_name]
    set starts [expr {$inst eq "NULL" ? {} : [start_points [[$inst findITerm $pin_name] getNet]]}]
    if {![llength $starts] || [llength [lmap start $starts { expr {$start in $::asynchronous ? [continue] : $start} }]]} {
      lappend open $name
    }
  }
  result [expr {![llength $open]}] "constrained endpoints" \
    [expr {[llength $open] ? "[llength $open] unconstrained, first [lindex $open 0]" : \
      "[llength [dict get $setup endpoints]] reached only from [join $::asynchronous {, }] under set_max_delay, none other"}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN CHECK FAIL, $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
