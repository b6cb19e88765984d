# database, unless a release script one folder up has read it
# The damaged block is written back over the database, so give the script a copy.
if {![info exists database]} {
  if {![info exists ::env(BBF_ODB)] || $::env(BBF_ODB) eq ""} {
    error "BBF_ODB is not set, and sram_clock_on_root needs it to name the routed database to damage"
  }
  set database $::env(BBF_ODB)
  read_db $database
  set block [ord::get_db_block]
}

set macro [$block findInst {u_observer.lanes\[1\].observer_lane.memory.macro}]
set port [$block findBTerm core_clk]
if {$macro eq "NULL" || $port eq "NULL"} {
  error "lane 1 memory or core_clk port not found"
}

# A_CLK back on the port net, as if the clock tree had missed the macro
set pin [$macro findITerm A_CLK]
set root [$port getNet]
puts "A_CLK of [$macro getName] moved from [[$pin getNet] getName] to [$root getName]"
$pin disconnect
$pin connect $root
write_db $database
