set block [ord::get_db_block]

# nets one level above the register leaves of a tree, without crossing a clock gate
proc cts_taps {root} {
  set taps {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
          if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
          set out [$pin getNet]
          lappend next $out
          foreach load [$out getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
              dict set taps [$net getName] 1
              break
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $taps]
}

proc cts_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram clocks on the register tree
# Each SRAM clock pin gets a buffer of its own beside the nearest register leaf buffer, fed
# from the same net, so that it is clocked at the level of the flops. The long wire to the
# pin then hangs on that buffer and not on the tree.
#
# BBF_SRAM_CLOCK_LEAD (tree levels, default 0) hangs the buffers that many levels higher,
# on the nets that feed the tap nets' buffers, so that the SRAMs are clocked ahead of the
# registers that capture their read data.
proc cts_parents {nets levels} {
  set block [ord::get_db_block]
  for {set level 0} {$level < $levels} {incr level} {
    set parents {}
    foreach name $nets {
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        error "cts_repair: $name is not driven by a tree buffer"
      }
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          dict set parents [[$pin getNet] getName] 1
        }
      }
    }
    set nets [dict keys $parents]
  }
  return $nets
}

set lead 0
if {[info exists ::env(BBF_SRAM_CLOCK_LEAD)]} {
  set lead $::env(BBF_SRAM_CLOCK_LEAD)
}
set taps_of [dict create]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $taps_of $root_name]} {
    dict set taps_of $root_name [cts_parents [cts_taps [$block findNet $root_name]] $lead]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [cts_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach tap [dict get $taps_of $root_name] {
    set net [$block findNet $tap]
    set loads 0
    set nearest ""
    set distance -1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} continue
      lassign [cts_centre [[$load getInst] getBBox]] x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set nearest [$load getInst]
      }
    }
    if {$loads >= 8 || $nearest eq ""} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_leaf $nearest
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no tree net under $root_name can take $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block [$best_leaf getMaster] "clkbuf_sram_$count"]
  set location [$best_leaf getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clknet_sram_$count"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $best
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $iterm connect $output
  puts [format "%s/%s from %s (%s), %.1f um" $inst_name $pin_name [$best getName] [[$best_leaf getMaster] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr count
}

# tree buffers over the fanout limit
# The resizer's parasitics are estimated again first, because the SRAM clock pins
# were moved in the database behind its back (EST-0104 otherwise).
estimate_parasitics -placement
source flow/scripts/clock_fanout.tcl
puts "clock buffers inserted for fanout: [::bbf_clock::split_fanout cts_clock]"
global_connect

# constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(BBF_SDC_FILE)
source constraints/bbf_scan.tcl
set_propagated_clock [all_clocks]

# slew and capacitance, then setup and hold, at both corners
# Global routing runs no repair, because its incremental reroute stopped on a single
# overflow (GRT-0232) while setup repair made no progress there. Setup is repaired here
# with 0.1 ns to spare for the routed wires instead.
if {[info exists ::env(BBF_CTS_EDITS_TCL)]} {
  source $::env(BBF_CTS_EDITS_TCL)
}
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew
