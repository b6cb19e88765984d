set failures 0
set checked 0

proc result {ok message} {
  global failures checked
  incr checked
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  MISS  $message"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings: a configuration's includes are read first, then its own lines, so that a
# later setting overrides an earlier one and 'unexport' drops it
proc read_settings {path settings} {
  set config [open $path]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      set settings [read_settings $included $settings]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[regexp {^\s*unexport\s+(\w+)\s*$} $line -> name]} {
      dict unset settings $name
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(BBF_CONFIG) {}]
foreach name {BBF_LANES BBF_CORE_UTILIZATION BBF_ASPECT_RATIO MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name]} {
    puts "  MISS  $name is not set in $::env(BBF_CONFIG)"
    exit 1
  }
}

read_db $::env(BBF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_middle_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_middle_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]

# Targets: release 1.1's unless its configuration names the derivative's outline
# (BBF_DIE_AREA_MAX), whose targets the specification gives in Release 2.0 floorplan.
set compact [dict exists $settings BBF_DIE_AREA_MAX]
# release 3.0, release 2.0's outline at a faster compute clock (Release 3.0)
set fast [dict exists $settings BBF_CORE_PERIOD]
set target_utilization [expr {$compact ? 66 : 56}]
set target_placed [expr {$compact ? 78.0 : 66.0}]

puts "settings"
result [expr {[dict get $settings BBF_CORE_UTILIZATION] == $target_utilization}] "starting utilization [dict get $settings BBF_CORE_UTILIZATION]% ($target_utilization%)"
result [expr {[dict get $settings BBF_ASPECT_RATIO] == 1.5}] "die aspect setting [dict get $settings BBF_ASPECT_RATIO] (3:2)"
result [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] (Metal2 to Metal5 above the Metal1 pins)"
result [expr {[dict get $settings IO_PLACER_V] eq "Metal2" && [dict get $settings IO_PLACER_H] eq "Metal3"}] \
  "pin layers [dict get $settings IO_PLACER_V] and [dict get $settings IO_PLACER_H]"

puts "outline"
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - 1.5) <= 0.005}] [format "die %.2f x %.2f um, ratio %.4f (1.5 within 0.005)" $die_width $die_height $ratio]

# utilization: flow buffers are left out, since synthesis buffers were removed before sizing
set macro_area 0.0
set logic_area 0.0
set buffer_area 0.0
set plain_flops {}
set scan_flops 0
set core_insts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  lappend core_insts $inst
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sized [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($logic_area + $buffer_area + $macro_area) / $core_area}]
puts "utilization"

# The starting utilization belongs to the synthesized netlist in the frozen core, as the
# floorplan step sized it. Gates that repair enlarged later count in the layout's share,
# which is only reported.
set sizing_report [expr {[info exists ::env(BBF_SIZING_REPORT)] ? $::env(BBF_SIZING_REPORT) : "(BBF_SIZING_REPORT unset)"}]
set starting ""
if {[file exists $sizing_report]} {
  set file [open $sizing_report]
  regexp {utilization at sizing\s+([0-9.]+)} [read $file] -> starting
  close $file
}
if {$starting eq ""} {
  result 0 "starting utilization not read from $sizing_report"
} else {
  result [expr {abs($starting - $target_utilization) <= 2.0}] [format "synthesized cells and macros %.2f%% of the core at sizing (%d within 2)" $starting $target_utilization]
}
puts [format "  note  cells without flow buffers plus macros %.1f%% of the core in this layout" $sized]
result [expr {$placed <= $target_placed}] [format "all placed cells plus macros %.1f%% of the core (at most %.0f)" $placed $target_placed]
if {$compact} {
  set die_area [expr {$die_width * $die_height}]
  set goal [dict get $settings BBF_DIE_AREA_MAX]
  result [expr {$die_area <= $goal}] [format "die area %.1f um2 (at most %s)" $die_area $goal]
}

# macros: inside the core, legal, mirrored but never rotated, pins facing the logic
puts "macros"
set lanes {}
set histories {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend lanes $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend histories $inst
  }
}
set lane_count [dict get $settings BBF_LANES]
result [expr {[llength $lanes] == $lane_count && [llength $histories] == 2}] "[llength $lanes] lane and [llength $histories] history macros ($lane_count and 2)"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  result [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED}}] "$name inside the core, on the 5 nm grid, fixed ([$inst getPlacementStatus])"
  result [expr {$orientation in {R0 MX MY R180}}] "$name orientation $orientation keeps Metal4 supply pins vertical"
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set faces_north [expr {$orientation in {MX R180}}]
  if {$inst in $lanes} {
    set south [expr {$centre_y < $die_middle_y}]
    set flush [expr {$south ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    result [expr {$faces_north == $south}] "$name pin edge faces the middle ([expr {$faces_north ? "north" : "south"}])"
    result [expr {$flush >= 0 && [um $flush] <= 1.0}] [format "%s flush with the %s core edge (%.2f um)" $name [expr {$south ? "south" : "north"}] [um $flush]]
    set used_east [expr {$orientation in {MY R180}}]
    if {$compact} {
      result $used_east "$name used pins at the east end ([expr {$used_east ? "east" : "west"}] end)"
    } else {
      result [expr {$used_east == ($centre_x < $die_middle_x)}] "$name used pins toward the middle ([expr {$used_east ? "east" : "west"}] end)"
    }
    if {$compact} {
      set west [expr {$centre_x < $die_middle_x}]
      set side_flush [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      result [expr {$side_flush >= 0 && [um $side_flush] <= 1.0}] [format "%s flush with the %s core edge (%.2f um)" $name [expr {$west ? "west" : "east"}] [um $side_flush]]
    }
  } else {
    set south [expr {$centre_y < $die_middle_y}]
    result [expr {$faces_north == $south}] "$name pin edge faces the other history macro ([expr {$faces_north ? "north" : "south"}])"
    set flush [um [expr {[$core xMax] - [$box xMax]}]]
    result [expr {$flush >= 0 && $flush <= 1.0}] [format "%s flush with the east core edge (%.2f um)" $name $flush]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      result 0 "[$first getName] overlaps [$second getName]"
    }
  }
}

# keep-outs
puts "keep-outs"
set halo_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  result [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] \
    [format "%s halo %.1f um" [$inst getName] [um [$halo xMin]]]
}
set soft 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set between 0
  foreach first $lanes {
    foreach second $lanes {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] <= [$box xMin] && [$box xMax] <= [$b xMin] && [$box yMin] >= [$a yMin] && [$box yMax] <= [$a yMax]} {
        set between 1
      }
    }
  }
  incr soft $between
}
if {$compact} {
  # the strip between the south lanes is placement room beside their used pins
  result [expr {$soft == 0}] "soft blockages between lane macros: $soft (none: the strip between the south lanes is open)"
} else {
  set channels [expr {$lane_count / 2}]
  result [expr {$soft >= $channels}] "soft blockages in the channels between lane macros ($soft, at least $channels)"
}
set intruders 0
foreach inst $core_insts {
  set box [$inst getBBox]
  foreach halo $halo_boxes {
    lassign $halo x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "cells inside macro halos: $intruders"
if {$fast} {
  set partial 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial }
  }
  result [expr {$partial == 0}] "partial placement blockages: $partial (none beyond the lanes' used pins)"
}

# pins
puts "pins"
set north_pins {fabric_clk fabric_rst_n hsel haddr htrans hwrite hsize hready hwdata hrdata hreadyout hresp}
set side_misses {}
set layer_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[.*} $name {} base
  if {$base in $north_pins} {
    set side north
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set side west
  } else {
    set side east
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] ; set expected [dict get $settings IO_PLACER_H] }
        east  { set ok [expr {[$box xMax] == [$die xMax]}] ; set expected [dict get $settings IO_PLACER_H] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] ; set expected [dict get $settings IO_PLACER_V] }
      }
      if {!$ok} { lappend side_misses "$name ($side)" }
      if {$layer ne $expected} { lappend layer_misses "$name on $layer" }
    }
  }
}
result [expr {$pin_count > 0 && [llength $side_misses] == 0}] "$pin_count pins on their edges: inputs west, outputs east, ahb-lite north [lrange $side_misses 0 4]"
result [expr {[llength $layer_misses] == 0}] "pins on Metal3 (west, east) and Metal2 (north) [lrange $layer_misses 0 4]"

# Release 3.0 takes release 2.0's place in the chip, so every pin must lie where release
# 2.0's abstract has it.
if {[dict exists $settings BBF_PIN_REFERENCE]} {
  set reference [dict get $settings BBF_PIN_REFERENCE]
  set lef [open $reference]
  set text [read $lef]
  close $lef
  set expected [dict create]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set layer ""
      set rects {}
      set supply 0
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {USE (POWER|GROUND)} $line]} {
      set supply 1
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^  END } $line]} {
      if {!$supply && [llength $rects] != 1} {
        result 0 "pin $name: [llength $rects] rectangles in $reference, 1 expected"
      } elseif {!$supply} {
        dict set expected $name [lindex $rects 0]
      }
      set name ""
    }
  }
  set moved {}
  set found 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $expected $name]} {
      lappend moved "$name (not in $reference)"
      continue
    }
    lassign [dict get $expected $name] layer x1 y1 x2 y2
    set box [$bterm getBBox]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$pin_layer ne $layer || abs([um [$box xMin]] - $x1) > 0.001 || abs([um [$box yMin]] - $y1) > 0.001 ||
        abs([um [$box xMax]] - $x2) > 0.001 || abs([um [$box yMax]] - $y2) > 0.001} {
      lappend moved $name
    }
    incr found
  }
  result [expr {$found > 0 && $found == [dict size $expected] && [llength $moved] == 0}] \
    "$found of [dict size $expected] signal pins at release 2.0's places ($reference) [lrange $moved 0 4]"
  regexp {SIZE (\S+) BY (\S+) ;} $text -> lef_width lef_height
  result [expr {abs($die_width - $lef_width) < 0.001 && abs($die_height - $lef_height) < 0.001}] \
    [format "die %.2f x %.2f um as release 2.0's (%s x %s)" $die_width $die_height $lef_width $lef_height]
}

# layers
puts "layers"
set topmetal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} { incr topmetal2 }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
    }
  }
}
result [expr {$topmetal2 == 0}] "shapes on TopMetal2: $topmetal2"
puts "  note  signal wires are judged after routing by the sign-off routing check (top layer Metal5)"

# supplies
puts "supplies"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unconnected] == 0}] "supply pins of every cell and macro on VDD or VSS: [llength $unconnected] unconnected [lrange $unconnected 0 4]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pins 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr pins }
        }
      }
    }
  }
  result [expr {$pins > 0}] "$name block pins on TopMetal1: $pins"
}
foreach inst $macros {
  set box [$inst getBBox]
  set straps 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] ne "Metal5"} continue
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          incr straps
        }
      }
    }
  }
  result [expr {$straps >= 6}] "[$inst getName] crossed by $straps Metal5 supply straps"
}

# scan
puts "scan"
result [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
puts "  note  chains are stitched after global placement and are not counted here"

puts "\n$checked checked, $failures missed"
if {$failures > 0} {
  exit 1
}
