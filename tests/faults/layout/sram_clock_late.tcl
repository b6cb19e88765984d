# The damaged block is written back over the database, so give the script a copy.
if {![info exists ::env(BBF_ODB)] || $::env(BBF_ODB) eq ""} {
  error "BBF_ODB is not set, and sram_clock_late needs it to name the routed database to damage"
}
read_db $::env(BBF_ODB)
set block [ord::get_db_block]
set macro [$block findInst {u_observer.lanes\[1\].observer_lane.memory.macro}]
if {$macro eq "NULL"} {
  error "lane 1 memory not found"
}

# two delay cells in front of lane 1's A_CLK, about 1 ns at the slow corner
set pin [$macro findITerm A_CLK]
set net [$pin getNet]
lassign [$macro getLocation] x y
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach stage {0 1} {
  set delay [odb::dbInst_create $block $master sram_clock_late_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set out [odb::dbNet_create $block sram_clock_late_net_$stage]
  $out setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $out
  set net $out
}
$pin disconnect
$pin connect $net
puts "lane 1 A_CLK behind two delay cells"
write_db $::env(BBF_ODB)
