# Macro places of release 3.0: release 2.0's (flow/compact/macro_place.tcl), without
# the partial blockages beyond each lane's used pins. The detailed placer reads them
# as full keep-outs (run r27), and without them global routing was as clean, wire
# shorter and setup better (specification, Release 3.0, Floorplan).
source flow/compact/macro_place.tcl
set deleted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr deleted
  }
}
if {$deleted != 3} {
  error "macro_place: expected the three lanes' pin-edge blockages, deleted $deleted"
}
puts "release 3.0: deleted $deleted pin-edge blockages"
