# ==============================================================================
# layer_rc.tcl : wire and via parasitics for placement and global route
# ==============================================================================

# The platform's values read Metal5 at 0.086 fF/um, and the routed layout of
# run 009 extracted 0.214 fF/um there, because signal wire over the banks runs
# in dense bundles between the supply straps. Global route then saw the long
# dither and lattice nets at half their routed load. The values below are
# least-squares fits of every routed net of run 009 to its extraction at
# nominal capacitance. Sign-off scales capacitance by 1.12 at the slow corner
# and by 0.88 at the fast corner, so each corner gets the same scale here.
# Units are kohm/um, pF/um and kohm per cut.
set nominal {
  Metal2 4.35E-04 1.446E-04
  Metal3 4.41E-04 1.839E-04
  Metal4 4.36E-04 1.616E-04
  Metal5 4.40E-04 2.143E-04
}
set scales {slow 1.12 fast 0.88 typ 1.0}

# The rounds that repair against the filled layout estimate the nets that
# they change without fill. FILL_WIRE_SCALE raises the wire capacitance of
# those estimates by the fill's share of it.
set fill_scale [expr {[info exists ::env(FILL_WIRE_SCALE)] ? $::env(FILL_WIRE_SCALE) : 1.0}]

foreach corner [sta::scenes] {
  set scale  [expr {([dict exists $scales $corner] ? [dict get $scales $corner] : 1.0) * $fill_scale}]

  # Metal1 and the top vias as the platform has them
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3

  foreach {layer resistance capacitance} $nominal {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-02
  }

  # Placement estimate, vias included
  set_wire_rc -corner $corner -signal -resistance 1.00E-03 -capacitance [expr {1.830E-04 * $scale}]
  set_wire_rc -corner $corner -clock  -resistance 1.90E-03 -capacitance [expr {1.768E-04 * $scale}]
}
