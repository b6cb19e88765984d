# database, unless a release script one folder up has read it
# The damaged block is written back over the database, so give the script a copy.
if {![info exists database]} {
  if {![info exists ::env(BBF_ODB)] || $::env(BBF_ODB) eq ""} {
    error "BBF_ODB is not set, and lane_off_east_edge needs it to name the routed database to damage"
  }
  set database $::env(BBF_ODB)
  read_db $database
  set block [ord::get_db_block]
}

set macro [$block findInst {u_observer.lanes\[1\].observer_lane.memory.macro}]
if {$macro eq "NULL"} {
  error "lane 1 memory not found"
}

# 20 um west, where release 1.1 placed its second south lane, which leaves the strip
# between the south lanes narrow and the south-east corner empty
set dbu [$block getDbUnitsPerMicron]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x - 20 * $dbu}] $y
$macro setPlacementStatus $status
puts "[$macro getName] moved from x = [expr {$x / double($dbu)}] to [expr {$x / double($dbu) - 20}] um"
write_db $database
