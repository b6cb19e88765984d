# database, unless a release script one folder up has read it
# The damaged block is written back over the database, so give the script a copy.
if {![info exists database]} {
  if {![info exists ::env(BBF_ODB)] || $::env(BBF_ODB) eq ""} {
    error "BBF_ODB is not set, and flipped_lane_macro needs it to name the routed database to damage"
  }
  set database $::env(BBF_ODB)
  read_db $database
  set block [ord::get_db_block]
}

set macro [$block findInst {u_observer.lanes\[2\].observer_lane.memory.macro}]
if {$macro eq "NULL"} {
  error "lane 2 memory not found"
}
set before [$macro getBBox]
set x [$before xMin]
set y [$before yMin]
set status [$macro getPlacementStatus]
set orientation [$macro getOrient]

# Mirrored about its horizontal axis, the macro turns its pin edge away from the logic
# and toward the core edge.
set mirrored [dict get {R0 MX MX R0 MY R180 R180 MY} $orientation]
$macro setPlacementStatus PLACED
$macro setOrient $mirrored

# keep the outline where it was
set after [$macro getBBox]
lassign [$macro getLocation] origin_x origin_y
$macro setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
$macro setPlacementStatus $status
set after [$macro getBBox]
puts "[$macro getName] turned from $orientation to [$macro getOrient], box at ([$after xMin] [$after yMin]), was ($x $y)"
write_db $database
