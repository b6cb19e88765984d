set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_chains 7
set fabric_chain 7

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# serpentine by columns, west to east
proc scan_order {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [lindex $flop 1] x y
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key [lindex $flop 0]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain
set core_flops {}
set fabric_flops {}
foreach {clock list} {core_clk core_flops fabric_clk fabric_flops} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend $list $inst
    }
  }
}
set flop_count 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flop_count
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  error "scan_stitch: $plain flops or latches without scan"
}
if {[llength $core_flops] + [llength $fabric_flops] != $flop_count} {
  error "scan_stitch: [llength $core_flops] core_clk and [llength $fabric_flops] fabric_clk flops, but $flop_count scan flops in the block"
}

# first synchronizer stages, which must not drive scan_out
# A flop counts as one by its name (stage1 of bbf_sync and bbf_reset_sync) or because its D
# comes straight from a flop of the other clock.
set domain [dict create]
foreach inst $core_flops { dict set domain [$inst getName] core }
foreach inst $fabric_flops { dict set domain [$inst getName] fabric }
set first_stages [dict create]
foreach inst [concat $core_flops $fabric_flops] {
  set name [$inst getName]
  if {[regexp {(^|\.)stage1(\\\[[0-9]+\\\])?\$} $name]} {
    dict set first_stages $name 1
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set source [[$driver getInst] getName]
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $name]} {
      dict set first_stages $name 1
    }
  }
}
if {[dict size $first_stages] == 0} {
  error "scan_stitch: no synchronizer first stage found, the name pattern no longer matches"
}

# core_clk chains: equal bands from south to north, bands on the scan_in pins in the same order
set located {}
foreach inst $core_flops {
  lappend located [list $inst [scan_centre $inst]]
}
set located [lsort -integer -index {1 1} $located]
set inputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend inputs [list $chain [$pin yMin]]
}
set chains [dict create]
set total [llength $located]
set band 0
foreach entry [lsort -integer -index 1 $inputs] {
  set chain [lindex $entry 0]
  set from [expr {$band * $total / $core_chains}]
  set to [expr {($band + 1) * $total / $core_chains - 1}]
  set members [lrange $located $from $to]
  set low [lindex $members 0 1 1]
  set high [lindex $members end 1 1]
  set width [expr {[$core dx]}]
  set pitch [expr {int(2.0 * sqrt(double($width) * max($high - $low, $dbu) / [llength $members]))}]
  dict set chains $chain [scan_order $members $pitch]
  incr band
}

# fabric_clk chain over the whole slave
set located {}
set xs {}
set ys {}
foreach inst $fabric_flops {
  set centre [scan_centre $inst]
  lappend located [list $inst $centre]
  lappend xs [lindex $centre 0]
  lappend ys [lindex $centre 1]
}
set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
set pitch [expr {int(2.0 * sqrt($area / [llength $located]))}]
dict set chains $fabric_chain [scan_order $located $pitch]

# move a synchronizer first stage away from the end of its chain
dict for {chain order} $chains {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set end [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $end
    dict set chains $chain $order
  }
}

# enables
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [concat $core_flops $fabric_flops] {
  [$inst findITerm SCE] connect $scan_en
}

# chains
# Each scan_out is gated by scan_en, so that it stays low in function mode and carries
# no path there. The tie cell that held it low in the netlist is removed.
set report {}
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_stitch: scan_in\[$chain\] already has loads"
  }

  # port buffers and the output gate
  set pin [$in_port getBBox]
  set x [expr {max([$pin xMin], [$core xMin])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 4 * $dbu)}]
  set in_buffer [scan_cell sg13g2_buf_2 "scan_input_buffer_$chain" $x $y]
  [$in_buffer findITerm A] connect $in_net
  set previous [scan_net "scan_input_$chain"]
  [$in_buffer findITerm X] connect $previous

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst Q]
  }

  # The gate stands beside the pin with the port buffer, so that the long wire from
  # the chain's last flop is an ordinary data net, repaired with the flop's other
  # loads. A gate beside the flop drove that wire alone: 311.5 fF on an and2_1 rated
  # for 300 in sign-off's shift mode (run r08), under the limit in the flow's estimate.
  set pin [$out_port getBBox]
  set x [expr {min([$pin xMax], [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 4 * $dbu)}]
  set gate [scan_cell sg13g2_and2_1 "scan_output_gate_$chain" $x $y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  set gated [scan_net "scan_output_$chain"]
  [$gate findITerm X] connect $gated
  set out_buffer [scan_cell sg13g2_buf_2 "scan_output_buffer_$chain" $x $y]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm X] connect $out_net

  lappend report [list $chain [llength $order] [lindex $order 0] [lindex $order end]]
}

# chain order for the shift simulation: scan_in first, scan_out last
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  puts $out "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order {
    puts $out "  [$inst getName]"
  }
}
close $out

puts "\nScan chains"
puts "core_clk flops [llength $core_flops], fabric_clk flops [llength $fabric_flops], synchronizer first stages [dict size $first_stages]"
foreach entry $report {
  lassign $entry chain length first last
  puts [format "chain %d  %5d flops  from %s  to %s" $chain $length [$first getName] [$last getName]]
}
puts "order written to $::env(REPORTS_DIR)/scan_chains.txt\n"
