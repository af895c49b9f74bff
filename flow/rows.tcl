# ==============================================================================
# rows.tcl : placement rows cut around the macro keep-outs
# ==============================================================================

# Row pieces shorter than one TopMetal1 pair pitch (1/24 of the block width)
# can miss every strap of a rail and would leave their Metal1 rails floating,
# so they are removed with the halos.
set block     [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width [expr {ceil($die_width / 24.0)}]
