# ==============================================================================
# check_macro_drivers.tcl : registers behind every SRAM macro input
# ==============================================================================

if {![info exists ::env(DRIVER_DATABASE)] || [string trim $::env(DRIVER_DATABASE)] eq ""} {
  error "setting DRIVER_DATABASE is missing"
}
set database $::env(DRIVER_DATABASE)
if {![file exists $database]} { error "missing database $database" }
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }
set macro_count 16

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
# Classes follow the pins of the master, so that resized and repair cells
# need no list of names.
proc signal_pins {master direction} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction ? $mterm : [continue]}
  }
}

proc cell_class {master} {
  set inputs  [signal_pins $master INPUT]
  set outputs [signal_pins $master OUTPUT]
  set name    [$master getName]
  if {[$master isBlock]} { return macro }
  if {![llength $inputs] && [string match *tiehi* $name]} { return tie_high }
  if {![llength $inputs] && [string match *tielo* $name]} { return tie_low }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} { return register }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [expr {[string match *inv* $name] ? "inverter" : "buffer"}]
  }
  return other
}

# The driver of a net behind buffers and inverters, as a list of the driving
# pin or port, its class and the number of inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" unconnected $inversions] }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set ports   [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] ne "OUTPUT" ? $bterm : [continue]} }]
    if {[llength $drivers] + [llength $ports] != 1} {
      return [list [$net getName] "[expr {[llength $drivers] + [llength $ports]}] drivers" $inversions]
    }
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] port $inversions] }

    set iterm [lindex $drivers 0]
    set inst  [$iterm getInst]
    set class [cell_class [$inst getMaster]]
    if {$class ni {buffer inverter}} { return [list $iterm $class $inversions] }
    if {$class eq "inverter"} { incr inversions }
    set net [[lindex [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
  }
  return [list [$net getName] "buffer loop" $inversions]
}

# Asynchronous pins of a register that are not held inactive. Both are
# active low in the library.
proc live_asynchronous_pins {inst} {
  set live {}
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    lassign [source_of [$iterm getNet]] driver class inversions
    set level [expr {$class eq "tie_high" ? 1 : $class eq "tie_low" ? 0 : ""}]
    if {$level eq "" || ($level ^ ($inversions % 2)) != 1} { lappend live "$pin ($class)" }
  }
  return $live
}

proc describe {driver class} {
  if {$class in {port unconnected} || [string match "*drivers" $class] || $class eq "buffer loop"} {
    return "$class $driver"
  }
  return "$class [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

# ------------------------------------------------------------------------------
# Macro inputs
# ------------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

set failures    0
set data_pins   0
set tied_pins   0
set stored_pins 0
set clock_pins  0
set registers   [dict create]
set clocks      [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin "[$macro getName]/[$mterm getName]"
    lassign [source_of [$iterm getNet]] driver class inversions

    if {[$mterm getSigType] eq "CLOCK"} {
      incr clock_pins
      if {$class eq "unconnected" || [string match "*drivers" $class]} {
        puts "FAIL $pin clock from [describe $driver $class]"
        incr failures
      } else {
        dict incr clocks [describe $driver $class]
      }
      continue
    }

    incr data_pins
    if {$class in {tie_high tie_low}} {
      incr tied_pins
    } elseif {$class eq "register"} {
      incr stored_pins
      set register [$driver getInst]
      dict lappend registers [$register getName] $pin
      set live [live_asynchronous_pins $register]
      if {[llength $live]} {
        puts "FAIL $pin from register [$register getName] with [join $live {, }] in use"
        incr failures
      }
    } else {
      puts "FAIL $pin from [describe $driver $class]"
      incr failures
    }
  }
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
# Every register of the design for comparison, since the RTL has no
# asynchronous reset at all.
set all_registers 0
set all_live      0
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] ne "register"} continue
  incr all_registers
  if {[llength [live_asynchronous_pins $inst]]} { incr all_live }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts [format "%-34s %d" "Macros" [llength $macros]]
puts [format "%-34s %d" "Data input pins" $data_pins]
puts [format "%-34s %d" "  from registers" $stored_pins]
puts [format "%-34s %d" "  from tie cells" $tied_pins]
puts [format "%-34s %d" "Distinct driving registers" [dict size $registers]]
puts [format "%-34s %d" "Clock input pins" $clock_pins]
dict for {source count} $clocks {
  puts [format "%-34s %d" "  from $source" $count]
}
puts [format "%-34s %d of %d" "Registers with live reset or set" $all_live $all_registers]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $macros] != $macro_count} {
  puts "FAIL [llength $macros] macros, $macro_count expected"
  incr failures
}
if {!$data_pins || [dict size $registers] == 0} {
  puts "FAIL no macro input traced"
  incr failures
}

if {$failures} {
  puts "FAIL check-macro-drivers: $failures problems in $database"
  exit 1
}
puts "PASS check-macro-drivers: $data_pins data pins from [dict size $registers] registers and $tied_pins tie cells"
