# ==============================================================================
# cce_decks.toml : the kit's extra and density rules on the final layout
# ==============================================================================

# The main sign-off configuration leaves the kit's extra rules out, as at a
# release, because they run for over an hour on this die. This configuration
# runs them once on a release layout, with the density rules, through
# 'signoff run signoff/cce_decks.toml --only drc'.
include = "signoff/cce.limits.toml"
name    = "cce"
design  = "design.json"
patience = 6

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[vars]
base    = "build/flow/results/ihp-sg13g2/cce/base"
results = "build/flow/results/ihp-sg13g2/cce/fill"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

# The kit's SRAMs, held as black boxes
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
density     = true
