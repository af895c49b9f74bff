# ==============================================================================
# scan_replace.tcl : scan flip-flops in place of plain ones
# ==============================================================================

# The swap must come before the power grid, because scan_replace crashes on a
# block that already has one.
scan_replace
