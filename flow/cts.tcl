# ==============================================================================
# cts.tcl : clock trees, the early macro clock branch, and repair after the tree
# ==============================================================================
#
# The SRAMs sample their inputs late (hold of 0.3 to 1.1 ns at the slow
# corner), so their clock pins are fed from a branch of their own that leaves
# the clock port ahead of the register tree and arrives about MACRO_CLOCK_LEAD
# ns before the mean register leaf. The tree builder would balance the SRAMs
# against the registers, so their clock pins are taken off the net before it
# runs, and the branch is built afterwards: one buffer at the port, one for
# each group of four SRAMs and one beside each SRAM, which drives its A_CLK
# and A_BIST_CLK. Delay cells at the root of the branch then set the lead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_timing.odb 3_place.sdc
source $::env(FLOW_DIR)/rebuffer_chains.tcl
source $::env(FLOW_DIR)/report_helpers.tcl

set_thread_count $::env(CTS_THREADS)
set_dont_use $::env(DONT_USE_CELLS)

set ::before_tree [cell_counts]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead_target $::env(MACRO_CLOCK_LEAD)
set lead_window 0.1

# ------------------------------------------------------------------------------
# SRAM clock pins off the clock net
# ------------------------------------------------------------------------------
set port_net [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $port_net} {
      utl::error FLW 960 "[$inst getName]/$name is not on the clk port net."
    }
    lappend pins $iterm
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  dict set macros [$inst getName] [dict create pins $pins x $x y $y orient [$inst getOrient] \
    bbox [$inst getBBox]]
}
if {[dict size $macros] != 16} {
  utl::error FLW 961 "[dict size $macros] SRAMs found, 16 expected."
}
dict for {name macro} $macros {
  foreach iterm [dict get $macro pins] { $iterm disconnect }
}

# ------------------------------------------------------------------------------
# Clock gate copies at their registers
# ------------------------------------------------------------------------------
# A lattice stage gate clocks registers over most of the core, and its own
# subtree was the deepest branch of the tree, so every other branch was
# trimmed to match it. Each gate is copied once for each group of at most
# CTS_GATE_GROUP of its registers within CTS_GATE_DIAMETER um, and every copy
# stands at its group. A copy keeps the gate's clock, enable and test enable.
proc split_groups {placed size diameter} {
  set xs [lmap item $placed { lindex $item 1 }]
  set ys [lmap item $placed { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $placed] == 1 || ([llength $placed] <= $size && max($width, $height) <= $diameter)} {
    return [list $placed]
  }
  set placed [lsort -real -index [expr {$width >= $height ? 1 : 2}] $placed]

  # Halves rounded to whole groups keep the groups full
  set groups [expr {int(ceil([llength $placed] / double($size)))}]
  set first  [expr {max(1, min([llength $placed] - 1, int(ceil($groups / 2.0)) * $size))}]
  if {$groups == 1} { set first [expr {[llength $placed] / 2}] }
  return [concat [split_groups [lrange $placed 0 [expr {$first - 1}]] $size $diameter] \
                 [split_groups [lrange $placed $first end] $size $diameter]]
}

proc centre {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / [llength $items]}]
  return [list $x $y]
}

proc placed_loads {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $placed
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set copied {}
foreach gate $gates {
  set gated  [[$gate findITerm GCLK] getNet]
  set groups [split_groups [placed_loads $gated] $::env(CTS_GATE_GROUP) $::env(CTS_GATE_DIAMETER)]
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c$index"]
    lassign [centre $group] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated getName]_c$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend copied $copy
  }
}
set gates [concat $gates $copied]
puts "Clock gate copies: [llength $copied]"

# A gate of drive 1 gives too slow an edge into eight clock pins and their
# wire (150 to 185 ps at typical), so each gate and copy drives its group
# through one leaf buffer.
set gate_leaves 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set placed [placed_loads $gated]
  if {![llength $placed]} continue
  lassign [centre $placed] x y
  set head [odb::dbNet_create $block "[$gated getName]_gate"]
  $head setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $head
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUF)] clkbuf_gate_$gate_leaves]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $head
  [$buffer findITerm X] connect $gated
  incr gate_leaves
}
global_connect
detailed_placement
puts "Gate leaf buffers: $gate_leaves"

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# The tree builder builds the trees from the two clock ports only, with the
# gates and copies as sinks beside the ungated registers, and leaves each
# gate's leaf net as it is. It does not count a gate's own delay as the
# sink's insertion delay, which in release 1.2 had it add 110 delay buffers
# on the ungated side.
repair_clock_inverters
set tree_options {}
if {[info exists ::env(CTS_BALANCE_LEVELS)] && $::env(CTS_BALANCE_LEVELS)} {
  lappend tree_options -balance_levels
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$tree_options \
  -clk_nets {clk ring_clk} -no_insertion_delay \
  -root_buf $::env(CTS_TRUNK_BUF) -tree_buf $::env(CTS_TRUNK_BUF) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# ------------------------------------------------------------------------------
# Tree buffers over the fanout limit
# ------------------------------------------------------------------------------
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x, y (um) from input net to output net.
proc new_buffer {name master_name x y input output} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 962 "No cell $master_name." }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set core   [$block getCoreArea]
set core_x [list [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
set core_y [list [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
proc clamp {value range} {
  lassign $range low high
  return [expr {min(max($value, $low + 5.0), $high - 15.0)}]
}

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------
# Every input pin from the clock ports down to the register and SRAM clock
# pins, as {iterm kind}. Buffers, delay cells and gates pass the clock on.
proc tree_pins {} {
  set block [ord::get_db_block]
  set found {}
  set seen  [dict create]
  set nets  [lmap port {clk ring_clk} { [$block findBTerm $port] getNet }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[string match sg13g2_buf_* $master]} {
        set kind buffer
        set output X
      } elseif {[string match sg13g2_dlygate* $master]} {
        set kind delay
        set output X
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind gate
        set output GCLK
      } else {
        set kind register
      }
      lappend found [list $iterm $kind]
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}

# Worst slew at a pin over both edges and every corner loaded; empty when the
# timer does not know the pin.
proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  return [get_property $pin slew_max]
}

# Pin counts, worst slew and pins over the limit, by kind.
proc tree_slews {limit} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach item [tree_pins] {
    lassign $item iterm kind
    if {![dict exists $found $kind]} { dict set found $kind [list 0 0.0 0 0 ""] }
    lassign [dict get $found $kind] pins worst over unknown worst_pin
    set slew [pin_slew $iterm]
    incr pins
    if {$slew eq ""} {
      incr unknown
    } else {
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {$slew > $limit} { incr over }
    }
    dict set found $kind [list $pins $worst $over $unknown $worst_pin]
  }
  return $found
}

# ------------------------------------------------------------------------------
# Repeaters on slow tree nets
# ------------------------------------------------------------------------------
# A tree net whose slowest load reads over the limit at the slow corner
# estimate gets a repeater half way to its far loads, those beyond half the
# distance to the farthest one. A buffer's repeater is of its own kind; a gate
# or delay cell gets a drive 8 one. Nets of up to 40 um are left to the leaf
# splits. Passes repeat until no net is over or nothing changes.
set ::repeaters 0
proc repeat_slow_nets {limit passes} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::worst_slack_cmd max
    set slow [dict create]
    foreach item [tree_pins] {
      set iterm [lindex $item 0]
      set slew  [pin_slew $iterm]
      if {$slew ne "" && $slew > $limit} { dict set slow [[$iterm getNet] getName] [$iterm getNet] }
    }
    set added 0
    foreach net [dict values $slow] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      set ports [$net getBTerms]
      if {$driver eq "" && [llength $ports]} {
        # A port reaches its first tree buffer across the core, so a drive 16
        # buffer at the port takes every load.
        set box [[lindex $ports 0] getBBox]
        set branch [new_net clknet_repeat_$::repeaters]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          $iterm disconnect
          $iterm connect $branch
        }
        new_buffer clkbuf_repeat_$::repeaters sg13g2_buf_16 [clamp [expr {[$box xCenter] / double($dbu)}] $::core_x] \
          [clamp [expr {[$box yCenter] / double($dbu)}] $::core_y] $net $branch
        incr ::repeaters
        incr added
        continue
      }
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found x0 y0
      set x0 [expr {$x0 / double($dbu)}]
      set y0 [expr {$y0 / double($dbu)}]
      set placed {}
      set reach 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set reach [expr {max($reach, $distance)}]
        lappend placed [list $iterm $x $y $distance]
      }
      if {$reach <= 40.0} continue
      set far [far_loads $placed]
      set x [expr {([tcl::mathop::+ {*}[lmap item $far { lindex $item 1 }]] / [llength $far] + $x0) / 2.0}]
      set y [expr {([tcl::mathop::+ {*}[lmap item $far { lindex $item 2 }]] / [llength $far] + $y0) / 2.0}]
      set master [[[$driver getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master]} { set master sg13g2_buf_8 }
      set branch [new_net clknet_repeat_$::repeaters]
      foreach item $far {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $branch
      }
      new_buffer clkbuf_repeat_$::repeaters $master [clamp $x $::core_x] [clamp $y $::core_y] $net $branch
      incr ::repeaters
      incr added
    }
    puts "Slow tree nets given a repeater in pass $pass: $added of [dict size $slow]"
    if {!$added} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Leaf nets across a macro
# ------------------------------------------------------------------------------
# A leaf net with sinks above and below one SRAM is routed round the bank, and
# its far sinks saw up to 323 ps of clock slew at the typical corner. The
# sinks on each far side get a copy of the leaf buffer of their own, driven
# from the same parent net, so no leaf wire passes a bank. Where the leaf is
# driven by a clock gate, the far side gets a buffer behind it instead.
set macro_boxes {}
dict for {name macro} $macros {
  set box [dict get $macro bbox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# One letter per macro: a point below it, above it, or beside it.
proc macro_side {x y} {
  set key ""
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1} {
      append key -
    } elseif {$y < $y0} {
      append key b
    } elseif {$y > $y1} {
      append key a
    } else {
      append key -
    }
  }
  return $key
}

set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads  {}
  set leaf   1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || !$leaf || [llength $loads] < 2} continue
  lassign [$driver getAvgXY] found x y
  set home  [macro_side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set sides [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend sides [macro_side $x $y] [list $iterm $x $y]
  }
  if {[dict size $sides] < 2} continue

  # Sides whose letters differ only where the driver or the load is beside
  # a macro do not cross it.
  set parent_net [[[$driver getInst] findITerm A] getNet]
  set is_buffer  [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
  dict for {side members} $sides {
    set crosses 0
    foreach here [split $home ""] there [split $side ""] {
      if {($here eq "a" && $there eq "b") || ($here eq "b" && $there eq "a")} { set crosses 1 }
    }
    if {!$crosses} continue
    set x [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 2 }]] / [llength $members]}]
    set branch [new_net clknet_side_$leaf_splits]
    foreach item $members {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $branch
    }
    if {$is_buffer} {
      new_buffer clkbuf_side_$leaf_splits [[[$driver getInst] getMaster] getName] $x $y $parent_net $branch
    } else {
      new_buffer clkbuf_side_$leaf_splits sg13g2_buf_8 $x $y $net $branch
    }
    incr leaf_splits
  }
}
puts "Leaf buffers added for sinks across a macro: $leaf_splits"

# The tree builder can join two levels of its H-tree with 16 branches. Such
# a net is split by position into groups of at most the limit, each behind
# a copy of its driver.
set ::fanout_limit $::env(CTS_CLUSTER_SIZE)
set ::split 0
proc split_over_fanout {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $::fanout_limit} continue
    set count [expr {int(ceil([llength $loads] / double($::fanout_limit)))}]
    if {$count > $::fanout_limit} { utl::error FLW 967 "Clock net [$net getName] has [llength $loads] loads." }
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set placed [lsort -real -index 1 $placed]
    set size [expr {int(ceil([llength $placed] / double($count)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      set branch [new_net clknet_split_$::split]
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $branch
      }
      new_buffer clkbuf_split_$::split [[[$driver getInst] getMaster] getName] $x $y $net $branch
      incr ::split
    }
  }
}
split_over_fanout
puts "Tree buffers added under nets over the fanout limit: $split"

# ------------------------------------------------------------------------------
# Leaf nets with slow edges
# ------------------------------------------------------------------------------
# The subtrees of the lattice stage gates reach registers spread over most of
# the core, and some of their leaf nets gave 160 to 330 ps of clock pin slew
# at the typical corner once routed (run 012), against 150 ps. A leaf net
# whose slowest sink reads over 0.15 ns at the slow corner estimate is cut in
# two along its longer side, and the far half gets a copy of its buffer.
# Three passes, then the fanout limit is restored.
global_connect
detailed_placement
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slew_limit 0.15
set slew_splits 0
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads  {}
    set leaf   1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
        lappend loads $iterm
      }
    }
    if {$driver eq "" || !$leaf || ![llength $loads]} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_limit} continue
    if {[llength $loads] == 1} {
      lassign [[lindex $loads 0] getAvgXY] found_xy x y
      [$driver getInst] setLocation [expr {$x + round(4.0 * $dbu)}] $y
      incr found
      continue
    }
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found_xy x y
      lappend placed [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set xs [lmap item $placed { lindex $item 1 }]
    set ys [lmap item $placed { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -real -index $axis $placed]
    set far [lrange $placed [expr {[llength $placed] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 }]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 2 }]] / [llength $far]}]
    set branch [new_net clknet_slew_$slew_splits]
    foreach item $far {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $branch
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    new_buffer clkbuf_slew_$slew_splits [[[$driver getInst] getMaster] getName] $x $y $parent $branch

    # The tree builder can leave a leaf buffer far from its own sinks, so the
    # buffer moves to the centre of the half that it keeps.
    set near [lrange $placed 0 [expr {[llength $placed] / 2 - 1}]]
    set near_x [expr {[tcl::mathop::+ {*}[lmap item $near { lindex $item 1 }]] / [llength $near]}]
    set near_y [expr {[tcl::mathop::+ {*}[lmap item $near { lindex $item 2 }]] / [llength $near]}]
    [$driver getInst] setLocation [expr {round($near_x * $dbu)}] [expr {round($near_y * $dbu)}]
    incr slew_splits
    incr found
  }
  puts "Slow clock leaf nets split in pass $pass: $found"
  if {!$found} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
split_over_fanout
puts "Tree buffers after the slew splits: $split"

# Tree nets above the leaves, at the slow corner estimate with margin for
# the routed tree.
set tree_slew_limit $::env(CTS_TREE_SLEW)
repeat_slow_nets $tree_slew_limit 4
split_over_fanout

# ------------------------------------------------------------------------------
# Branch latency trim
# ------------------------------------------------------------------------------
# The tree builder leaves the gated branches up to 1.2 ns apart at the slow
# corner, and the registers without a clock gate (bus stages, configuration,
# BIST) about 0.5 ns ahead of the gated ones, because each gate's own subtree
# adds levels below it. Each branch is a clock gate with its registers, or a
# leaf net of the core clock tree with the ungated registers on it. A delay
# chain ahead of each early branch brings its registers to within about 0.1 ns
# of the latest branch. The chain ends on a buffer so that the clock pins
# behind it keep a sharp edge, a drive 8 one where it feeds several registers.
global_connect
detailed_placement
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc gate_domain {gate} {
  set pins  {}
  set nets  [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        # Dummy loads of the tree builder drive nothing.
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# The clock port above a net through buffers only; empty behind a gate.
proc buffered_from {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Ungated registers
# ------------------------------------------------------------------------------
# An ungated register would sit a gate and a leaf buffer ahead of a gated
# one. The registers of each leaf net of the port trees are therefore driven
# through a delay cell that stands in for the gate and a leaf buffer like the
# gates' own. Gates on the same leaf net stay where they are.
set matched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
              [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![llength $registers]} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || [buffered_from $net] ne "clk"} continue
  set x 0.0
  set y 0.0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $registers]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $registers]}]
  }
  foreach iterm $registers { $iterm disconnect }
  set middle [new_net clknet_match_$matched]
  set leaf   [new_net clknet_match_leaf_$matched]
  new_buffer clkbuf_match_$matched $::env(CTS_GATE_DELAY_CELL) $x $y $net $middle
  new_buffer clkbuf_match_leaf_$matched $::env(CTS_LEAF_BUF) $x $y $middle $leaf
  foreach iterm $registers { $iterm connect $leaf }
  incr matched
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Ungated leaf nets behind a gate's delay: $matched"

# Branches and the clock pins that each one moves. A gate moves with its CLK
# pin, an ungated leaf with the register clock pins on it.
set branches [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict set branches [$inst getName] [dict create pins [gate_domain $inst] head [list [$inst findITerm CLK]]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} continue
    lappend registers $iterm
  }
  if {![llength $registers] || [buffered_from $net] ne "clk"} continue

  # Behind a gate's delay cell the trim goes in ahead of that cell.
  set head $registers
  if {[regexp {^clknet_match_leaf_([0-9]+)$} [$net getName] all index]} {
    set head [list [[$block findInst clkbuf_match_$index] findITerm A]]
  }
  dict set branches leaf:[$net getName] [dict create \
    pins [lmap iterm $registers { expr {"[[$iterm getInst] getName]/CLK"} }] head $head]
}

proc branch_means {} {
  sta::worst_slack_cmd max
  set means {}
  dict for {name branch} $::branches {
    set times [lmap pin [dict get $branch pins] { pin_arrival $pin clk slow }]
    if {![llength $times]} continue
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Cells for a delay, from nominal slow-corner delays into a light load.
proc delay_chain {delay} {
  set chain {}
  foreach {master step} {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 \
                         sg13g2_buf_2 0.12} {
    while {$delay >= $step - 0.04} {
      lappend chain $master
      set delay [expr {$delay - $step}]
    }
  }
  return $chain
}

set means    [branch_means]
set latest   [tcl::mathfunc::max {*}[dict values $means]]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
puts [format "Clock branches before the trim: %d, mean arrival %.3f to %.3f ns" \
  [dict size $means] $earliest $latest]
set ::gate_trim [list $earliest $latest]

# A branch is trimmed only where its earliest register lies more than
# CTS_TRIM_SPREAD ahead of the latest register, and only that far.
proc branch_shortfalls {spread} {
  sta::worst_slack_cmd max
  set latest [tcl::mathfunc::max {*}[dict get [register_arrivals slow] clk]]
  set found {}
  dict for {name branch} $::branches {
    set times [lmap pin [dict get $branch pins] { pin_arrival $pin clk slow }]
    if {![llength $times]} continue
    dict set found $name [expr {$latest - $spread - [tcl::mathfunc::min {*}$times]}]
  }
  return $found
}

# Cells go in at the head of each chain, between the tree and the first
# trim cell, so that later passes can add to a chain. The first pass aims at
# 85% of each shortfall, since the chain cells are slower into their real
# loads than their nominal delays.
set chained_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set share [expr {$pass == 1 ? 0.85 : 1.0}]
  set added 0
  set shortfalls [branch_shortfalls $::env(CTS_TRIM_SPREAD)]
  dict for {name shortfall} $shortfalls {
    set short [expr {$shortfall * $share}]
    if {$short < 0.08} continue
    set head [dict get $branches $name head]
    if {[dict exists $branches $name first]} {
      set chain [delay_chain $short]
    } else {
      set chain [concat [delay_chain [expr {$short - 0.15}]] [expr {[llength $head] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    }
    if {![llength $chain]} continue
    set input [[lindex $head 0] getNet]
    set x 0.0
    set y 0.0
    foreach iterm $head {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $head]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $head]}]
    }
    foreach iterm $head { $iterm disconnect }
    set output ""
    set first ""
    foreach master $chain {
      set output [new_net clknet_trim_$chained_cells]
      set cell [new_buffer clkbuf_trim_$chained_cells $master [expr {$x - 3.0 * ($added % 4)}] $y $input $output]
      if {$first eq ""} { set first [$cell findITerm A] }
      set input $output
      incr chained_cells
      incr added
    }
    foreach iterm $head { $iterm connect $output }
    dict set branches $name head [list $first]
    dict set branches $name first 1
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set means [branch_means]
  puts [format "Clock branch trim pass %d: %d cells, mean arrival %.3f to %.3f ns" $pass $added \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  if {!$added} break
}

set trimmed [llength [lmap name [dict keys $branches] { expr {[dict exists $branches $name first] ? 1 : [continue]} }]]
lappend ::gate_trim [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
  $trimmed $chained_cells

# ------------------------------------------------------------------------------
# Ring clock latency
# ------------------------------------------------------------------------------
# In shift mode both clocks come from the tester on the same edge, and the
# ring clock tree is about 2.4 ns shorter than the core clock tree at the slow
# corner. Every path from the core domain into the ring domain then misses
# hold by up to that much in shift. A delay chain between the ring_clk port
# and its tree brings the two mean register arrivals within about 0.2 ns.
proc clock_means {} {
  set found [register_arrivals slow]
  return [dict map {clock times} $found { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

set ring_port [[$block findBTerm ring_clk] getNet]
set ring_head ""
set ring_cells 0
set means [clock_means]
set ::ring_balance [list [dict get $means clk] [dict get $means ring_clk]]
for {set pass 1} {$pass <= 3} {incr pass} {
  set short [expr {[dict get $means clk] - [dict get $means ring_clk]}]
  if {$short < 0.2} break
  set chain [delay_chain $short]
  if {$ring_head eq ""} {
    set tree [new_net ring_clk_tree]
    foreach iterm [$ring_port getITerms] {
      $iterm disconnect
      $iterm connect $tree
    }
    set input $ring_port
    set target $tree
  } else {
    set input $ring_port
    set target [new_net ring_clk_delay_$pass]
    $ring_head disconnect
    $ring_head connect $target
  }
  set port_box [[$block findBTerm ring_clk] getBBox]
  set x [clamp [expr {[$port_box xCenter] / double($dbu)}] $core_x]
  set y [clamp [expr {[$port_box yCenter] / double($dbu)}] $core_y]
  set first ""
  set index 0
  foreach master $chain {
    set output [expr {$index == [llength $chain] - 1 ? $target : [new_net ring_clk_chain_$ring_cells]}]
    set cell [new_buffer clkbuf_ring_$ring_cells $master [expr {$x + 3.0 * $ring_cells}] [expr {$y + 4.0}] $input $output]
    if {$first eq ""} { set first [$cell findITerm A] }
    set input $output
    incr ring_cells
    incr index
  }
  set ring_head $first
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set means [clock_means]
  puts [format "Ring clock pass %d: %d cells, mean arrival clk %.3f ns, ring_clk %.3f ns" $pass \
    $ring_cells [dict get $means clk] [dict get $means ring_clk]]
}
lappend ::ring_balance [dict get $means clk] [dict get $means ring_clk] $ring_cells

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------
# Groups of four SRAMs by floorplan row: the north and south macro rows and
# the upper and lower halves of the lattice cluster.
set groups {north {} lattice_upper {} lattice_lower {} south {}}
set half_y [expr {([lindex $core_y 0] + [lindex $core_y 1]) / 2.0}]
dict for {name macro} $macros {
  set y [expr {[dict get $macro y] / double($dbu)}]
  if {[string match SHP_* $name] || [string match DTH_* $name] || [string match TRK_* $name]} {
    set group [expr {$y > $half_y ? "north" : "south"}]
  } else {
    set group [expr {$y > $half_y ? "lattice_upper" : "lattice_lower"}]
  }
  dict lappend groups $group $name
}
dict for {group names} $groups {
  if {[llength $names] != 4} { utl::error FLW 963 "Macro clock group $group has [llength $names] SRAMs." }
}

set port_box [[$block findBTerm clk] getBBox]
set root_x [clamp [expr {[$port_box xCenter] / double($dbu)}] $core_x]
set root_y [clamp [expr {[$port_box yCenter] / double($dbu)}] $core_y]

# The branch is a small tree of its own: root at the port, a spine buffer
# half way to the cluster, a buffer at each group's centre, one for each pair
# of SRAMs, and one beside each SRAM. No wire of it runs much over 600 um, so
# its delay follows the buffers rather than long wires, whose estimate moved
# the lead by up to 0.35 ns on the routed layout.
set root_in  [new_net mclk_root_in]
set trunk    [new_net mclk_trunk]
set root     [new_buffer mclk_root sg13g2_buf_16 $root_x $root_y $root_in $trunk]
# The port drives the branch through root_in; delay cells go in between.
set root_feed [new_buffer mclk_feed sg13g2_buf_8 $root_x [expr {$root_y + 4.0}] $port_net $root_in]

set centres {}
dict for {group names} $groups {
  set leaves {}
  foreach name $names {
    set macro [dict get $macros $name]
    set x [expr {[dict get $macro x] / double($dbu)}]
    set y [expr {[dict get $macro y] / double($dbu)}]
    # Just outside the pin edge: the bottom edge, which MX turns to the top.
    set y [expr {[dict get $macro orient] eq "MX" ? $y + 12.0 : $y - 16.0}]
    lappend leaves [list $name [clamp $x $core_x] [clamp $y $core_y]]
  }
  dict set centres $group [list [expr {([tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]]) / 4.0}] \
    [expr {([tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 2 }]]) / 4.0}] [lsort -real -index 1 $leaves]]
}
set spine_x [expr {($root_x + [tcl::mathop::+ {*}[lmap {group centre} $centres { lindex $centre 0 }]] / 4.0) / 2.0}]
set spine   [new_net mclk_spine]
new_buffer mclk_spine_buf sg13g2_buf_16 $spine_x $root_y $trunk $spine

dict for {group centre} $centres {
  lassign $centre gx gy leaves
  set group_net [new_net mclk_$group]
  new_buffer mclk_${group}_buf sg13g2_buf_16 $gx $gy $spine $group_net
  foreach half {west east} pair [list [lrange $leaves 0 1] [lrange $leaves 2 3]] {
    set px [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
    set py [expr {([lindex $pair 0 2] + [lindex $pair 1 2]) / 2.0}]
    set pair_net [new_net mclk_${group}_$half]
    new_buffer mclk_${group}_${half}_buf sg13g2_buf_16 $px $py $group_net $pair_net
    foreach leaf $pair {
      lassign $leaf name x y
      set tag [lindex [split $name .] 0]
      set leaf_net [new_net mclk_$tag]
      new_buffer mclk_${tag}_buf sg13g2_buf_8 $x $y $pair_net $leaf_net
      foreach iterm [dict get $macros $name pins] { $iterm connect $leaf_net }
    }
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# The ring clock chain and the SRAM branch join the tree here.
repeat_slow_nets $tree_slew_limit 4

# ------------------------------------------------------------------------------
# SRAM groups balanced
# ------------------------------------------------------------------------------
# Repeaters reach the far groups of the branch and not the near ones, which
# left the groups 0.8 ns apart at the slow corner estimate. Delay cells ahead
# of each early group's buffer bring it level with the latest group, and the
# lead is then set at the root for all of them.
proc group_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  dict for {group centre} $::centres {
    set times [lmap leaf [lindex $centre 2] { pin_arrival [lindex $leaf 0]/A_CLK clk slow }]
    dict set found $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $found
}

set group_cells 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set arrivals [group_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {group arrival} $arrivals {
    set chain [delay_chain [expr {$latest - $arrival}]]
    if {![llength $chain]} continue
    set buffer [$block findInst mclk_${group}_buf]
    set input  [[$buffer findITerm A] getNet]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    [$buffer findITerm A] disconnect
    foreach master $chain {
      set output [new_net mclk_${group}_delay_$group_cells]
      new_buffer mclk_${group}_delay_$group_cells $master [expr {$x / double($dbu) - 3.0 * $added}] \
        [expr {$y / double($dbu) - 4.0}] $input $output
      set input $output
      incr group_cells
      incr added
    }
    [$buffer findITerm A] connect $input
  }
  puts [format "SRAM group balance pass %d: %d cells, latest group %.3f ns" $pass $added $latest]
  if {!$added} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# Port budgets follow the tree: the SDC counts them from the mean register
# arrival, which it measures once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock lead at the slow corner: mean register arrival minus the mean
# arrival at the SRAM clock pins.
proc macro_clock_arrivals {{scene slow}} {
  set arrivals {}
  dict for {name macro} $::macros {
    foreach pin {A_CLK A_BIST_CLK} {
      lappend arrivals [list $name/$pin [pin_arrival $name/$pin clk $scene]]
    }
  }
  return $arrivals
}

proc macro_lead {{scene slow}} {
  set registers [expr {[mean_clock_arrival clk $scene] * 1.0}]
  set arrivals  [lmap item [macro_clock_arrivals $scene] { lindex $item 1 }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $registers $mean [expr {$registers - $mean}]]
}

lassign [macro_lead] registers macro_mean lead
puts [format "Macro clock lead before delay cells: registers %.3f ns, SRAMs %.3f ns, lead %.3f ns" \
  $registers $macro_mean $lead]

# Delay cells from the longest down; a cell that overshoots the window is
# taken out again and the next shorter one tried.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set added 0
foreach master_name $delay_cells {
  while {$lead > $lead_target + $lead_window} {
    set input [[$root_feed findITerm X] getNet]
    set name  mclk_delay_$added
    set mid   [new_net ${name}_out]
    [$root_feed findITerm X] disconnect
    [$root_feed findITerm X] connect $mid
    set cell [new_buffer $name $master_name $root_x [expr {$root_y + 8.0 + 4.0 * $added}] $mid $input]
    estimate_parasitics -placement
    lassign [macro_lead] registers macro_mean new_lead
    if {$new_lead < $lead_target - $lead_window} {
      # Undo: feed drives root_in again.
      [$root_feed findITerm X] disconnect
      [$cell findITerm X] disconnect
      [$cell findITerm A] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $mid
      [$root_feed findITerm X] connect $input
      estimate_parasitics -placement
      break
    }
    set root_feed $cell
    set lead $new_lead
    incr added
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
lassign [macro_lead] registers macro_mean lead
puts [format "Macro clock lead after %d delay cells: registers %.3f ns, SRAMs %.3f ns, lead %.3f ns" \
  $added $registers $macro_mean $lead]

set_dont_touch [get_cells mclk_*]

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------
# Hold buffers go in on top of placed cells, and legalizing about 1,800 of
# them moved cells by up to 130 um and cost the dither path 1.1 ns. Setup is
# therefore repaired once more after the hold buffers are legalized.
repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper -setup
set chained [remove_rebuffer_chains]
if {[llength $chained]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}
detailed_placement
estimate_parasitics -placement

repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

repair_timing_helper -setup
set rechained [remove_rebuffer_chains]
if {[llength $rechained]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}

# A removed chain hands its loads to the driver before it, which can then
# exceed the fanout limit of 8.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement
estimate_parasitics -placement
set chained [concat $chained $rechained]
puts "Rebuffer cells removed from chains: [llength $chained]"

# ------------------------------------------------------------------------------
# Macro clock lead after repair
# ------------------------------------------------------------------------------
# Repair and legalization moved the lead by about 0.25 ns in one run, so it is
# measured again and delay cells are taken out of the branch root, or added,
# until it is back in the window. Hold is repaired again after a change.
lassign [macro_lead] registers macro_mean lead
puts [format "Macro clock lead after repair: %.3f ns" $lead]
set changed 0
while {$lead < $lead_target - $lead_window} {
  set root_input [[$root findITerm A] getNet]
  set last ""
  foreach iterm [$root_input getITerms] {
    if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
  }
  if {$last eq "" || ![string match mclk_delay_* [$last getName]]} break
  set feed_net [[$last findITerm A] getNet]
  unset_dont_touch [get_cells [$last getName]]
  [$last findITerm A] disconnect
  [$last findITerm X] disconnect
  odb::dbInst_destroy $last
  $root setDoNotTouch 0
  [$root findITerm A] disconnect
  [$root findITerm A] connect $feed_net
  $root setDoNotTouch 1
  odb::dbNet_destroy $root_input
  estimate_parasitics -placement
  lassign [macro_lead] registers macro_mean lead
  incr added -1
  incr changed
}
while {$lead > $lead_target + $lead_window} {
  set root_input [[$root findITerm A] getNet]
  set mid  [new_net mclk_delay_${added}_in]
  foreach iterm [$root_input getITerms] {
    if {[$iterm isOutputSignal]} { set source $iterm }
  }
  set source_inst [$source getInst]
  set held [$source_inst isDoNotTouch]
  $source_inst setDoNotTouch 0
  $source disconnect
  $source connect $mid
  $source_inst setDoNotTouch $held
  new_buffer mclk_delay_$added sg13g2_buf_2 $root_x [expr {$root_y + 8.0 + 4.0 * $added}] $mid $root_input
  estimate_parasitics -placement
  lassign [macro_lead] registers macro_mean lead
  incr added
  incr changed
}
if {$changed} {
  global_connect
  set_dont_touch [get_cells mclk_*]
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
  lassign [macro_lead] registers macro_mean lead
}
puts [format "Macro clock lead after %d changes: %.3f ns" $changed $lead]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set ::macro_lead [list $registers $macro_mean $lead $added]

# With the repeaters in, global route stopped during antenna repair with
# GRT-0183 (heap underflow in maze routing) on a root net of the tree, one of
# the ten that carry the tree builder's double-spaced rule. Those nets take
# the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set ::after_tree [cell_counts]
source $::env(FLOW_DIR)/cts_report.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
