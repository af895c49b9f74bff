# ==============================================================================
# release_regions.tcl : bus stage regions dropped before legalization
# ==============================================================================

# The regions only steer global placement. The detailed placer of this
# OpenROAD release fails its own region check on every member above the
# lowest rows of a region (DPL-0008), so legalization runs without them and
# moves the bus registers by a few sites at most.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
