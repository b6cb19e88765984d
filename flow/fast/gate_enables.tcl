# clock-gate enables off the buffer trees
# A clock gate's clock arrives about 1.6 ns before the registers' mean, so its enable has
# the least time of any sink of its nets. Repair leaves it at the end of a fan-out's
# buffer tree (the staged registers' gate sat four buffers down the apply net in run
# r29). Each input of a gate's enable cell that a buffer drives is moved onto the net at
# the head of that buffer chain, which carries the same signal.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm GATE] getNet]
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL"} continue
  set logic [$driver getInst]
  foreach input [$logic getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set head $net
    while {[set source [$head getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      set head [[[$source getInst] findITerm A] getNet]
    }
    if {$head eq $net} continue
    $input disconnect
    $input connect $head
    puts "gate_enables: [$logic getName]/[[$input getMTerm] getName] of [$inst getName] from [$net getName] to [$head getName]"
    incr moved
  }
}
puts "gate_enables: $moved enable inputs moved"
