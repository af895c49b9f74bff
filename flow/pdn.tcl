# ==============================================================================
# pdn.tcl : power grid with SRAM straps and core ring
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
# The SRAM array supply has its own pins, which join the core supply here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitch from the tap positions
# ------------------------------------------------------------------------------
# The taps lie at sixths and quarters of the block width, so TopMetal1 pairs
# repeat every 1/24 of the width. Each tap pair is centred between a VDD strap
# and a VSS strap, a quarter pitch to either side.
set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]
set die_width      [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left      [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pitch          [expr {round($die_width / 24.0 * 100) / 100.0}]
set tm1_width      3.0
set tm1_fill_width 2.0
set tm1_offset     [expr {fmod(0.75 * $pitch - $core_left, $pitch)}]
if {$tm1_offset < 0} { set tm1_offset [expr {$tm1_offset + $pitch}] }

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 3.0 -core_offsets 3.0

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $pitch -offset $tm1_offset \
  -spacing [expr {$pitch / 2 - $tm1_width}] -extend_to_core_ring

# Two narrower pairs go in between, so that each rail meets a strap of its net
# every third of the pitch. Between straps 94 um apart, one Metal1 rail above
# the lattice banks fed 322 uW of registers and clock buffers and carried 1.03
# times its share of the limit (run 014). The taps stay on the 3 um straps.
foreach third {1 2} {
  set offset [expr {fmod($tm1_offset + $third * round($pitch / 3.0 * 100) / 100.0, $pitch)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_fill_width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $tm1_fill_width}] -extend_to_core_ring
}
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# Metal5 straps cross the upright Metal4 supply pins of every macro. At a 15 um
# pair pitch each VDD strap meets both the periphery and the array pins.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo 0 \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
