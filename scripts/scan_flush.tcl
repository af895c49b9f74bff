# ==============================================================================
# scan_flush.tcl : netlist and scan chain lengths from a database
# ==============================================================================

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set out   $::env(SCAN_OUT)

write_verilog $out/netlist.v

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Chains, traced from each scan output back to its scan input
# ------------------------------------------------------------------------------
# Buffers and delay cells pass the data on, inverters flip it, a scan flop
# continues at SCD and a lockup latch at D. Any other cell stops the trace.
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $ports] == 0} {
  utl::error FLW 960 "No scan_out ports in $::env(SCAN_DATABASE)."
}

set report [open $out/chains.txt w]
set on_chains 0
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set net       [[$block findBTerm $port] getNet]
  set flops     0
  set latches   0
  set buffers   0
  set inverters 0
  set steps     0
  while {[set source [input_port $net]] eq ""} {
    if {[incr steps] > 100000} {
      utl::error FLW 961 "Scan chain $chain does not end at an input port."
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      utl::error FLW 962 "Net [$net getName] on scan chain $chain has no driver."
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "Q"} {
      incr flops
      set next SCD
    } elseif {[[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
      incr latches
      set next D
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      incr buffers
      set next A
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      incr inverters
      set next A
    } else {
      utl::error FLW 963 "Cell [$inst getName] ($master) on scan chain $chain."
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 964 "Pin $next of [$inst getName] on scan chain $chain is unconnected."
    }
  }
  if {$source ne "scan_in\[$chain\]"} {
    utl::error FLW 965 "Scan chain $chain starts at $source."
  }
  incr on_chains $flops
  puts $report "chain $chain flops $flops latches $latches buffers $buffers inverters $inverters"
}

set scan_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_cells }
}
puts $report "scan_cells $scan_cells on_chains $on_chains"
close $report
