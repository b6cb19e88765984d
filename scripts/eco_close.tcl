set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(BBF_ECO_REPORTS)
file mkdir $reports

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(BBF_ECO_IN)

set ::clock_tree_built 1
read_sdc constraints/bbf_func.sdc
source constraints/bbf_scan.tcl
set_propagated_clock [all_clocks]
source flow/scripts/bbf_rc.tcl
::bbf_rc::set_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

::bbf_rc::read_corners $::env(BBF_ECO_SPEF) $reports/close_before
tee -file $reports/close_before.rpt {::bbf_rc::report_corners "before the closing round"}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# every change below is made inside the incremental global route, so that the nets it
# touches get new guides
remove_fillers
source flow/scripts/fastroute.tcl
global_route -start_incremental

# next drive strength of a cell, or nothing
proc close_upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    if {[[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
      return ${family}_$next
    }
  }
  return ""
}

# timing pin of a database pin, whose instance name the database keeps escaped
proc close_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock arrival of a pin at one corner
proc close_arrival {pin {corner slow}} {
  get_property $pin arrival_max_rise
  set arrival ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set value [expr {[$path arrival] * 1e9}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
    $iterator finish
  }
  return $arrival
}

# register clock pins of a list of cells, SRAMs left out
proc close_register_clocks {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# SRAM clock pins clocked too late
# Every SRAM clock pin, read and write ports alike, must arrive no later than the mean
# of the registers that launch into its port's pins or capture from them, at each
# corner (specification, Release 3.0), measured as sram_clock.tcl measures it: A_ pins
# belong to A_CLK and B_ pins to B_CLK, the BIST and delay pins left out. A port with
# outputs must also clock its SRAM at least 0.1 ns ahead of the earliest register that
# captures its data at the slow corner, where setup binds, since the tree builder can balance a lane's gated registers on a
# subtree that ends earlier than the register tree level that clocks the SRAM; setup
# into the SRAMs has over 2 ns to spare. The mean is kept with 0.05 ns of margin, since
# the check times the placement's estimate and this round the extracted parasitics.
# A late pin's own clock buffer moves up the tree to the nearest ancestor net that
# meets both at both corners, at most three levels.
set lifted {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set cell [get_cells $name]
  foreach port {A B} {
    set iterm [$inst findITerm ${port}_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {![string match ${port}_* $pin_name] || [regexp {_(CLK|DLY)$|_BIST_} $pin_name]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set captures {}
    if {[llength $outputs] > 0} {
      set captures [close_register_clocks [get_fanout -flat -from $outputs -endpoints_only -only_cells]]
    }
    set registers [lsort -unique [concat \
      [close_register_clocks [get_fanin -flat -to $inputs -startpoints_only -only_cells]] $captures]]
    if {[llength $registers] == 0} {
      error "close: no registers found at the $port pins of $name"
    }
    set clock_pin [get_pins $name/${port}_CLK]
    set late [dict create]
    set notes {}
    foreach corner {slow fast} {
      set clock [close_arrival $clock_pin $corner]
      set sum 0.0
      foreach pin $registers {
        set sum [expr {$sum + [close_arrival $pin $corner]}]
      }
      set mean [expr {$sum / [llength $registers]}]
      set need [expr {$clock - $mean + 0.05}]
      set note [format "%s %.3f ns, register mean %.3f" $corner $clock $mean]
      if {$corner eq "slow" && [llength $captures] > 0} {
        set earliest [tcl::mathfunc::min {*}[lmap pin $captures {close_arrival $pin $corner}]]
        set need [expr {max($need, $clock - $earliest + 0.1)}]
        append note [format ", earliest capture %.3f" $earliest]
      }
      dict set late $corner $need
      lappend notes $note
    }
    if {[dict get $late slow] <= 0 && [dict get $late fast] <= 0} continue

    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match clkbuf_sram_* [$buffer getName]]} {
      error "close: $name/${port}_CLK is not driven by its own SRAM clock buffer"
    }
    set input [$buffer findITerm A]
    set net [$input getNet]
    set start_pin [close_pin [$net getFirstOutput]]
    set target $net
    set met 0
    for {set level 1} {$level <= 3} {incr level} {
      set driver [[$target getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set parent [[$driver findITerm A] getNet]
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver eq "NULL" || ![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} break
      set target $parent
      set met 1
      foreach corner {slow fast} {
        set gain [expr {[close_arrival $start_pin $corner] - [close_arrival [close_pin $parent_driver] $corner]}]
        if {$gain < [dict get $late $corner]} {
          set met 0
        }
      }
      if {$met} break
    }
    if {$target eq $net} {
      error "close: no tree net above [$net getName] for $name/${port}_CLK"
    }
    if {!$met} {
      error "close: three levels up the tree do not bring $name/${port}_CLK ahead of its registers"
    }
    puts "close: $name/${port}_CLK at [join $notes {; }]; [$buffer getName] moved from [$net getName] to [$target getName]"
    $input disconnect
    $input connect $target
    lappend lifted $net $target
  }
}
puts "close: [expr {[llength $lifted] / 2}] SRAM clock buffers moved up the tree"

# Drivers along the worst paths that switch slowly
# The repair round sizes logic but leaves a register or a one-drive gate with a slow
# output where its load grew in routing (run r36: a reciprocal register at 1.06 ns slew
# into 0.17 pF). Every cell on a path under the margin whose output slew at the slow
# corner exceeds 0.4 ns takes the next drive strength.
set resized 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew < 1e-6} {
      set slew [expr {$slew * 1e9}]
    }
    if {$slew < 0.4} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set bigger [close_upsize $inst]
    if {$bigger eq ""} continue
    puts "close: [$inst getName] [[$inst getMaster] getName] to $bigger ([get_full_name $pin] at $slew ns)"
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr resized
  }
}
puts "close: $resized drivers sized up"

# Register clock pins near the sign-off's clock slew (150 ps at the typical corner,
# taken as 0.18 ns at the slow one, where run r37's two misses read 0.26 and 0.29 ns)
# The tree builder can leave a register on a branch net among leaf buffers, at the end
# of a long wire (run r37: two reciprocal registers up to 300 um from their branch
# buffer, 194 ps at the typical corner after that buffer was sized up). Such a register
# moves to the leaf net of that branch that passes nearest, where its neighbours are
# clocked. A register already on a leaf net gets the next size of its driver.
set clock_moved 0
set clock_resized 0
set clock_drivers [dict create]
foreach pin [get_pins -quiet -hierarchical */CLK -filter "is_register_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew < 1e-6} {
    set slew [expr {$slew * 1e9}]
  }
  if {$slew < 0.18} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set leaf ""
  set distance 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set buffer [$load getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL"} continue
    foreach other [$output getITerms] {
      lassign [[$other getInst] getLocation] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$leaf eq "" || $d < $distance} {
        set leaf $output
        set distance $d
      }
    }
  }
  if {$leaf ne ""} {
    puts [format "close: %s at %.3f ns moved from %s to %s, %.1f um from its nearest pin" [get_full_name $pin] $slew \
      [$net getName] [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    $iterm disconnect
    $iterm connect $leaf
    lappend lifted $net $leaf
    incr clock_moved
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set clock_drivers [get_full_name $driver] [list $driver [get_full_name $pin] $slew]
  }
}
dict for {name entry} $clock_drivers {
  lassign $entry driver sink slew
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set bigger [close_upsize $inst]
  if {$bigger eq ""} continue
  puts "close: clock driver [$inst getName] to $bigger ($sink at $slew ns)"
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  incr clock_resized
}
puts "close: $clock_moved registers moved to a leaf net, $clock_resized clock drivers sized up"

repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# nets on new, resized or moved cells lose their wires, and so do the nets of the
# cells within 2 um of the points that BBF_CLOSE_DRC lists ("x y" in um, from the
# sign-off's DRC), so that the router draws them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $lifted {
  dict set touched [$net getName] $net
}
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(BBF_CLOSE_DRC)]} {
  set reach [expr {round(2.0 * $dbu)}]
  foreach {x y} $::env(BBF_CLOSE_DRC) {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] > $px + $reach || [$box xMax] < $px - $reach ||
          [$box yMin] > $py + $reach || [$box yMax] < $py - $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts "close: [$net getName] rerouted at the DRC point ($x, $y)"
        dict set touched [$net getName] $net
        incr found
      }
    }
    if {$found == 0} {
      error "close: no signal net near the DRC point ($x, $y)"
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $touched]"

global_route -end_incremental
detailed_route -verbose 1 -output_drc $reports/close_route_drc.rpt

set antenna_rounds 0
while {[check_antennas] > 0} {
  if {$antenna_rounds == 5} {
    error "close: antenna violations remain after $antenna_rounds rounds of diodes and reroute"
  }
  repair_antennas
  detailed_route -verbose 1 -output_drc $reports/close_route_drc.rpt
  incr antenna_rounds
}
puts "close: antenna rounds after the reroute: $antenna_rounds"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $::env(BBF_ECO_OUT)

::bbf_rc::extract_corners $reports/close_after
tee -file $reports/close_after.rpt {::bbf_rc::report_corners "after the closing round"}
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  error "close: the closing round leaves setup or hold slack under 0"
}
