proc missing {message} {
  puts "MISS  $message"
  puts "SRAM CLOCK FAIL"
  exit 1
}

# inputs
if {![info exists ::env(BBF_ODB)] || ![file exists $::env(BBF_ODB)]} {
  missing "database not found (BBF_ODB=[expr {[info exists ::env(BBF_ODB)] ? $::env(BBF_ODB) : ""}])"
}
set sdc constraints/bbf_func.sdc
if {![file exists $sdc]} {
  missing "$sdc not found, run from the project root"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  dict lappend views slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  dict lappend views fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# timing views
define_corners slow fast
dict for {corner files} $views {
  foreach file $files {
    if {![file exists $file]} {
      missing "Liberty not found: $file"
    }
    read_liberty -corner $corner $file
  }
}
read_db $::env(BBF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Arrivals are compared without the 5% derates of the constraints, so that the skew
# columns show the tree itself and not the on-chip variation margin.
unset_timing_derate

# latest rising clock arrival at a pin, in ns, at one corner
proc clock_arrival {pin corner} {
  # the property query brings the arrivals up to date, which the path iterator does not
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

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# SRAM clock pins and their registers
# A_ pins belong to A_CLK and B_ pins to B_CLK. The BIST and delay pins are tied and
# have no registers behind them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set rows {}
foreach name [lsort $macros] {
  set inst [$block findInst $name]
  set cell [get_cells -quiet $name]
  foreach port {A B} {
    set iterm [$inst findITerm ${port}_CLK]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      missing "$name/${port}_CLK is not connected"
    }
    if {[llength [$net getBTerms]] > 0} {
      missing "$name/${port}_CLK hangs on the clock port, so the database has no clock tree"
    }

    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {![string match ${port}_* $pin_name]} continue
      if {[regexp {_(CLK|DLY)$|_BIST_} $pin_name]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set launch [register_clock_pins [get_fanin -flat -to $inputs -startpoints_only -only_cells]]
    set capture {}
    if {[llength $outputs] > 0} {
      set capture [register_clock_pins [get_fanout -flat -from $outputs -endpoints_only -only_cells]]
    }
    set registers [lsort -unique [concat $launch $capture]]
    if {[llength $registers] == 0} {
      missing "no registers found at the ${port} pins of $name"
    }

    set clock_pin [get_pins $name/${port}_CLK]
    foreach corner {slow fast} {
      set insertion [clock_arrival $clock_pin $corner]
      if {$insertion eq ""} {
        missing "$name/${port}_CLK has no clock arrival at the $corner corner"
      }
      set sum 0.0
      set earliest ""
      set latest ""
      foreach pin $registers {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
          missing "[get_full_name $pin] has no clock arrival at the $corner corner"
        }
        set sum [expr {$sum + $arrival}]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      }
      set mean [expr {$sum / [llength $registers]}]
      lappend rows [list $name ${port}_CLK $corner $insertion [llength $launch] [llength $capture] \
        $mean $earliest $latest [expr {$insertion - $mean}]]
    }
  }
}
if {[llength $rows] != 16} {
  missing "[expr {[llength $rows] / 2}] SRAM clock pins found, 8 expected (A_CLK and B_CLK of three 2P macros, A_CLK of two 1P macros)"
}

puts "\nSRAM clock arrival (ns from the rising edge at the port driver, propagated, no derate, parasitics estimated from placement)"
puts [format "%-50s %-6s %-6s %9s %7s %7s %9s %9s %9s %8s" \
  macro pin corner insertion launch capture "reg mean" "reg min" "reg max" skew]
foreach row $rows {
  lassign $row name pin corner insertion launch capture mean earliest latest skew
  puts [format "%-50s %-6s %-6s %9.3f %7d %7d %9.3f %9.3f %9.3f %+8.3f" \
    [string map {\\ ""} $name] $pin $corner $insertion $launch $capture $mean $earliest $latest $skew]
}
puts "skew is the SRAM pin's arrival less the mean arrival at the registers that launch into its pins or capture its outputs"

# utilization
proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $size}]
    continue
  }
  set macro_area [expr {$macro_area + $size}]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend keepouts [list \
    [expr {max([$box xMin] - [lindex $grow 0], [$core xMin])}] \
    [expr {max([$box yMin] - [lindex $grow 1], [$core yMin])}] \
    [expr {min([$box xMax] + [lindex $grow 2], [$core xMax])}] \
    [expr {min([$box yMax] + [lindex $grow 3], [$core yMax])}]]
}

# union of the macro and halo boxes, in case halos overlap
set xs {}
set ys {}
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set width [expr {[lindex $xs [expr {$i + 1}]] - $x}]
        set height [expr {[lindex $ys [expr {$j + 1}]] - $y}]
        set keepout_area [expr {$keepout_area + double($width) * $height / $dbu / $dbu}]
        break
      }
    }
  }
}

set core_area [area $core]
puts "\nUtilization (um2, filler cells left out)"
puts [format "  core                                 %12.0f" $core_area]
puts [format "  standard cells                       %12.0f" $cell_area]
puts [format "  macros                               %12.0f" $macro_area]
puts [format "  macros with halos, inside the core   %12.0f" $keepout_area]
puts [format "  cells and macros over the core                  %5.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  cells over the core less macros and halos       %5.1f%%" [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]]

# Release 3.0 clocks each SRAM ahead of its registers (BBF_SRAM_CLOCK_NOT_LATE), so no pin
# may arrive after their mean at either corner.
if {[info exists ::env(BBF_SRAM_CLOCK_NOT_LATE)]} {
  set late 0
  foreach row $rows {
    lassign $row name pin corner insertion launch capture mean earliest latest skew
    if {$skew > 0} {
      puts [format "MISS  %s/%s at the %s corner %+.3f ns after its registers' mean" [string map {\\ ""} $name] $pin $corner $skew]
      incr late
    }
  }
  if {$late > 0} {
    puts "SRAM CLOCK FAIL"
    exit 1
  }
  puts "\nno SRAM clock pin after its registers' mean at either corner; no limit on utilization after the floorplan"
  puts "SRAM CLOCK PASS"
} else {
  puts "\nfigures only: the specification sets no limit on SRAM clock skew or on utilization after the floorplan"
  puts "SRAM CLOCK DONE"
}
