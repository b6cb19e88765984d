# The damaged block is written back over the database, so give the script a copy.
if {![info exists ::env(BBF_ODB)] || $::env(BBF_ODB) eq ""} {
  error "BBF_ODB is not set, and trigger_pin_moved needs it to name the routed database to damage"
}
read_db $::env(BBF_ODB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm bm_trigger] getBPins] 0]
if {$pin eq ""} {
  error "bm_trigger pin not found"
}

# 10 um north along the west edge, a move that keeps the pin on its side and layer
set dbu [$block getDbUnitsPerMicron]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set y1 [expr {[$box yMin] + 10 * $dbu}]
set x2 [$box xMax]
set y2 [expr {[$box yMax] + 10 * $dbu}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
puts "bm_trigger moved 10 um north"
write_db $::env(BBF_ODB)
