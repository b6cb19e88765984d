# Experiment, not part of the release: release 2.0's macro placement
# (flow/compact/macro_place.tcl) with the blockages at the lanes' used pin edges
# deleted again, to judge whether the release needs them. Read by the Makefile
# target compact-noblock-grt only.
source flow/compact/macro_place.tcl
set block [ord::get_db_block]
set deleted 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr deleted
  }
}
if {$deleted != 3} {
  error "experiment: expected the three lanes' pin-edge blockages, deleted $deleted"
}
puts "experiment: deleted $deleted pin-edge blockages"
