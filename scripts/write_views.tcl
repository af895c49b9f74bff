# ==============================================================================
# write_views.tcl : abstract, netlists, timing models and constraints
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

  # Metal fill
  # write_abstract_lef leaves dbFill out of the abstract. Fill on Metal1 to
  # TopMetal1 needs nothing more, as those layers are obstructed over the
  # whole die.
  set layer [$tech findLayer TopMetal2]
  set fill_counts {}
  foreach fill [$block getFills] {
    dict incr fill_counts [[$fill getTechLayer] getName]
  }
  set filled [dict exists $fill_counts [$layer getName]]
  if {[dict size $fill_counts]} {
    puts "Fill shapes: [join [lmap {name count} $fill_counts {list $name $count}] {, }]"
  } else {
    puts "Fill shapes: none"
  }

  # TopMetal2 obstruction
  # Metal1 to Metal5 carry signal routing over the whole core and TopMetal1
  # lies 0.83 um above Metal5, so those layers stay covered. Without fill,
  # TopMetal2 holds only the grid and is obstructed over the block's own
  # shapes, grown by the 5 um of the kit's TM2.bR rule, which the technology
  # LEF does not carry. The ten tap pins are cut out again so that the chip
  # reaches them.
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

  # TopMetal2 fill closes the channels between the straps, and the chip's own
  # TopMetal2 would short to it, so the whole die is obstructed instead.
  if {$filled} {
    set kept [list $die_rect]
  } else {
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
  if {$filled} {
    puts "TopMetal2 obstruction: whole die for [dict get $fill_counts [$layer getName]] fill shapes, [llength $obstruction] rectangles after the [llength $pins] pins"
  } else {
    puts "TopMetal2 obstruction: [llength $shapes] shapes, [llength $kept] grown rectangles, [llength $obstruction] after the [llength $pins] pins"
  }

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
foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_LIBS VIEWS_SDC VIEWS_DRIVERS VIEWS_CONSTRAINTS VIEWS_PARASITICS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
}
if {$part ni {slow typ fast}} { error "unknown part $part" }
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set name   cce_${mode}_$part

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
proc load_parasitics {} {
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
}
load_parasitics

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets of the SDC measure the propagated clock arrival, which
# needs the parasitics above and this flag before the file is read.
set ::clock_tree_built 1
set ::sta_continue_on_error 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# Mean clock arrival at the registers, which the port budgets count from
set arrival [open $out/work/arrival_${mode}_$part.txt w]
foreach clock {clk ring_clk} {
  puts $arrival [format "%-5s %-5s %-9s %.4f" $mode $part $clock [mean_clock_arrival $clock]]
}
close $arrival

# ------------------------------------------------------------------------------
# Late timing model
# ------------------------------------------------------------------------------
# Once the SDC has asked for an arrival, each net keeps a reduced model that
# holds the SDC's set_load, and write_timing_model would add its own load axis
# on top. The load is removed and the parasitics read again first.
set_load 0 [all_outputs]
load_parasitics

write_timing_model -library_name $name -cell_name cce $out/work/$name.lib

# ------------------------------------------------------------------------------
# Clock-to-output arrivals
# ------------------------------------------------------------------------------
# {port clock edge transition side} ns, from the arrivals at each output port
# as write_timing_model takes them: the latest or earliest path from each
# clock edge, less the edge's time.
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
            set key [list $port_name $clock $edge $transition $side]
            if {[dict exists $found $key]} {
              set time [tcl::mathfunc::$side $time [dict get $found $key]]
            }
            dict set found $key $time
          }
          $paths finish
        }
      }
    }
  }
  return $found
}

set derated [output_arrivals]

# ------------------------------------------------------------------------------
# Input margins and clock latency
# ------------------------------------------------------------------------------
# The input delays are put on the ideal edge of their clock, at 0 ns, so that a
# path from an input holds only the block's own data and capture clock paths.
# The reset ports keep no input delay, as write_timing_model times them.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
set ideal_clock {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  dict set ideal_clock $variable $clock
}
set ideal 0
foreach {line variable side ports} [regexp -all -inline -line {^\s*set_input_delay\s+\{\*\}\$(\w+)\s+(-max|-min)\s+\S+\s+(\[get_ports\s[^\]]+\])\s*$} $text] {
  if {![dict exists $ideal_clock $variable]} { error "\$$variable of '$line' is not set from at_mean_arrival" }
  set clock [dict get $ideal_clock $variable]
  if {[[sta::find_clock $clock] time rise] != 0.0} { error "$clock does not rise at 0 ns" }
  uplevel #0 "set_input_delay -clock $clock $side 0.0 $ports"
  incr ideal
}
if {$ideal != [llength [regexp -all -inline -line {^\s*set_input_delay\s} $text]]} {
  error "not every set_input_delay of $::env(VIEWS_SDC) is read here"
}

# {port clock edge transition side} ns, the worst margin from each input
# transition to each capturing clock edge as write_timing_model takes it: data
# delay less capture clock delay plus setup time (side max), or capture clock
# delay less data delay plus hold time (side min).
proc input_margins {} {
  set found {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set port_name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                  -group_path_count 1000000 -endpoint_path_count 1]
      if {[llength $ends] >= 1000000} { error "$port_name reaches more endpoints than are searched" }
      foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set side [$end min_max]
        set data    [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check   [sta::time_sta_ui [$end margin]]
        set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set key [list $port_name $clock $clock_edge $transition $side]
        if {[dict exists $found $key]} {
          set margin [expr {max($margin, [dict get $found $key])}]
        }
        dict set found $key $margin
      }
    }
  }
  return $found
}

# {clock from to side} ns, the network latency that report_clock_latency gives
# for the earliest (min) and latest (max) register clock pin.
proc clock_latencies {} {
  set found {}
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 5
    set report [sta::redirect_string_end]
    set from ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      } elseif {[regexp {^(-?[0-9.]+)\s+network latency\s} $line -> value] && $from ne ""} {
        dict set found [list $clock_name $from $to min] $value
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+network latency\s} $line -> value] && $from ne ""} {
        dict set found [list $clock_name $from $to max] $value
      }
    }
    foreach side {min max} {
      if {![dict exists $found [list $clock_name rise rise $side]]} {
        error "no $side network latency of $clock_name in report_clock_latency"
      }
    }
  }
  return $found
}

# With the input delays on clk and ring_clk, every path search warns that the
# two clocks have no common period. Their crossings are under set_max_delay, so
# the warning is held back while the margins are measured.
suppress_message STA 1010
set derated_margins [input_margins]
set derated_latencies [clock_latencies]
if {![dict size $derated_margins]} { error "no input reaches a register" }

# write_timing_model leaves out the derates, so the raw arrivals, margins and
# latencies that its tables hold are measured with them set to 1 and the SDC's
# own set back after.
set derate_lines [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $text]
if {![llength $derate_lines]} { error "no set_timing_derate in $::env(VIEWS_SDC)" }
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set raw [output_arrivals]
set raw_margins [input_margins]
set raw_latencies [clock_latencies]
foreach line $derate_lines {
  uplevel #0 $line
}
unsuppress_message STA 1010

# ------------------------------------------------------------------------------
# Late and early models
# ------------------------------------------------------------------------------
# Each clock-to-output table is moved so that it holds the derated late (or
# early) arrival of its own transition at the port's own load. The load slope
# stays the one that write_timing_model took from the output driver's own
# table without derate: early and late differ in it only by the 5% derate on
# the last stage's load term, about 2 ps at 10 fF on a sg13g2_buf_1.
# Each setup and hold table is moved by the derated less the raw worst margin
# of its input, transition and clock edge, and each clock tree table by the
# derated less the raw network latency. Both models get the same check and
# clock tree arcs. The raw figures must match the tables to 1 ps, which shows
# that they were measured on the paths that write_timing_model took.
set clock_of {}
foreach clock [all_clocks] {
  foreach source_pin [$clock sources] {
    dict set clock_of [get_full_name $source_pin] [get_full_name $clock]
  }
}

proc measured {derated raw key what} {
  foreach values [list $derated $raw] which {derated raw} {
    if {![dict exists $values $key]} { error "no $which $what for [join $key { }]" }
  }
  list [dict get $derated $key] [dict get $raw $key]
}

proc shifted {text side} {
  upvar #0 derated derated raw raw clock_of clock_of
  upvar #0 derated_margins derated_margins raw_margins raw_margins
  upvar #0 derated_latencies derated_latencies raw_latencies raw_latencies
  set lines {}
  set port ""
  set table ""
  set counts {output 0 check 0 tree 0}
  set checked {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> port]} {
      set table ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
      set sense ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\S+)\s*;} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      if {$type eq "combinational"} {
        error "$port has a combinational arc from $related, for which no early arrival is measured"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
      if {$type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
        set table $transition
      } else {
        error "$port: a delay table under $type"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
      if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type]} {
        error "$port: a constraint table under $type"
      }
      set table $transition
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail] && $table ne ""} {
      if {[string match *_clock_tree_path $type]} {
        if {![dict exists $clock_of $port]} { error "$port has a clock tree arc but no clock" }
        if {$sense ni {positive_unate negative_unate}} { error "$port: a clock tree arc that is $sense" }
        set from [expr {$sense eq "positive_unate" ? $table : ($table eq "rise" ? "fall" : "rise")}]
        set key [list [dict get $clock_of $port] $from $table [expr {$type eq "max_clock_tree_path" ? "max" : "min"}]]
        lassign [measured $derated_latencies $raw_latencies $key "network latency"] derated_value raw_value
        set kind tree
      } elseif {![dict exists $clock_of $related]} {
        error "$port: $related is not a clock port"
      } elseif {$type in {rising_edge falling_edge}} {
        set clock [dict get $clock_of $related]
        set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
        set key [list $port $clock $edge $table $side]
        set late_key [list $port $clock $edge $table max]
        set derated_value [lindex [measured $derated $raw $key "$side arrival"] 0]
        set raw_value [lindex [measured $derated $raw $late_key "late arrival"] 1]
        set kind output
      } else {
        regexp {^(\w+)_(rising|falling)$} $type -> check edge
        set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
        set key [list $port [dict get $clock_of $related] $edge $table [expr {$check in {setup recovery} ? "max" : "min"}]]
        lassign [measured $derated_margins $raw_margins $key margin] derated_value raw_value
        dict set checked $key 1
        set kind check
      }
      if {$kind ne "output"} {
        if {[llength [split $numbers ,]] != 1} { error "$port: a $type table with more than one value" }
        if {abs($numbers - $raw_value) > 0.001} {
          error "$port: $type $table is $numbers ns in the model and [format %.5f $raw_value] ns measured without derate"
        }
      }
      set offset [expr {$derated_value - $raw_value}]
      set values [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $offset}] }]
      set line "$head[join $values ,]$tail"
      set table ""
      dict incr counts $kind
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    }
    lappend lines $line
  }
  foreach key [dict keys $raw_margins] {
    if {![dict exists $checked $key]} { error "no check table for the margin of [join $key { }]" }
  }
  return [list [join $lines \n] $counts]
}

set source [open $out/work/$name.lib]
set text [read $source]
close $source
foreach side {max min} file [list $name ${name}_min] {
  lassign [shifted $text $side] written counts
  foreach kind {output check tree} {
    if {![dict get $counts $kind]} { error "no $kind table moved in $out/work/$name.lib" }
  }
  regsub {^library \(\S+\) \{} $written "library ($file) \{" written
  set note [expr {$side eq "max"
    ? "Late model of cce, $mode mode, $corner, for read_liberty -max. Clock-to-output tables hold\n   the late arrival with the derate of the constraints, at the port's own load."
    : "Early model of cce, $mode mode, $corner, for read_liberty -min. Clock-to-output tables hold\n   the early arrival with the derate of the constraints, at the port's own load."}]
  append note "\n   Setup and hold arcs hold the worst margin with the derate of the constraints, and the\n   max and min clock tree arcs the late and early derated network latency. Both models\n   carry the same setup, hold and clock tree arcs."
  set target [open $out/$file.lib w]
  puts $target "/* $note */"
  puts -nonewline $target $written
  close $target
  puts "$file.lib: [dict get $counts output] clock-to-output, [dict get $counts check] setup and hold,\
        [dict get $counts tree] clock tree tables moved"
}

# ------------------------------------------------------------------------------
# Constraints of the views
# ------------------------------------------------------------------------------
# The port drivers are put back, so that the reference registers are those
# that the delivered constraints time, and each reference is written out.
read_sdc $::env(VIEWS_DRIVERS)
array unset ::clock_arrival::chosen

set source [open $::env(VIEWS_CONSTRAINTS)]
set text [read $source]
close $source

set references {}
set replaced {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  lassign [at_mean_arrival $clock] - - - pin
  if {$pin eq ""} { error "no reference register for $clock" }
  set pin_name [get_full_name $pin]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set at_pin [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
  lappend references [format "#   %-9s %6.3f %6.3f  %s" $clock [mean_clock_arrival $clock] $at_pin $pin_name]
  lappend replaced "\{*\}\$$variable" "-clock $clock -reference_pin \[get_pins \{$pin_name\}\]"
  dict set chosen $clock $pin_name
}
if {![llength $references]} { error "no at_mean_arrival in $::env(VIEWS_CONSTRAINTS)" }

set lines {}
set headed 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
    if {!$headed} {
      lappend lines "# Reference registers nearest the mean clock arrival at $corner, with the" \
                    "# port drivers below and the sign-off parasitics (ns):" \
                    [format "#   %-9s %6s %6s  %s" Clock Mean Pin "Reference pin"] {*}$references
      set headed 1
    }
    continue
  }
  regsub {^# \S+\.sdc : (.*)$} $line "# $name.sdc : \\1, $part corner" line
  set line [string map $replaced $line]
  lappend lines $line
  if {[regexp {^\s*set_clock_uncertainty\s} $line]} { set last_clock [llength $lines] }
}
if {![info exists last_clock]} { error "no set_clock_uncertainty in $::env(VIEWS_CONSTRAINTS)" }
set lines [linsert $lines $last_clock "" "# The netlist holds the built clock tree." "set_propagated_clock \[all_clocks\]"]
set text [join $lines \n]
foreach word {at_mean_arrival mean_clock_arrival "\{*\}\$" sdc.tcl} {
  if {[string first $word $text] >= 0} { error "$name.sdc still holds '$word'" }
}

set target [open $out/$name.sdc w]
puts $target $text
close $target

set record [open $out/work/reference_${mode}_$part.txt w]
dict for {clock pin_name} $chosen {
  puts $record "$clock $pin_name"
}
close $record
