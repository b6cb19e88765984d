set database build/flow/results/ihp-sg13g2/bbf/compact/6_final.odb

read_db $database
set block [ord::get_db_block]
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
