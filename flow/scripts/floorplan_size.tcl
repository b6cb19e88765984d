set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area from the synthesized netlist
# Buffers are left out because the flow removes the ones that synthesis made. Each flop is
# counted at the area of its scan twin, which replaces it before placement.
set cell_count 0
set logic_count 0
set flop_count 0
set buffer_area 0.0
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  if {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  if {![string match sg13g2_tie* $name]} {
    incr logic_count
  }
  if {[regexp {^sg13g2_(df\w+)$} $name -> base]} {
    set twin [$db findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
      error "no scan flop for $name"
    }
    incr flop_count
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set sized_area [expr {$cell_area + $scan_extra}]

# core from the target utilization
set utilization [expr {$::env(BBF_CORE_UTILIZATION) / 100.0}]
set core_target [expr {($sized_area + $macro_area) / $utilization}]

# margins and sizes on the track grid (0.48 um in x) and the row grid (3.78 um in y)
set site [$db findMaster sg13g2_inv_1]
set row_height [expr {[$site getHeight] / double($dbu)}]
set x_grid 0.48
set margin_x [expr {ceil($::env(BBF_CORE_MARGIN) / $x_grid) * $x_grid}]
set margin_y [expr {ceil($::env(BBF_CORE_MARGIN) / $row_height) * $row_height}]

# die height H from (ratio * H - 2 mx) (H - 2 my) = core area
set ratio $::env(BBF_ASPECT_RATIO)
set b [expr {2.0 * $margin_x + 2.0 * $ratio * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height_exact [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set core_height [expr {ceil(($die_height_exact - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {ceil(($ratio * $die_height - 2.0 * $margin_x) / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

# The outline was fixed at RTL freeze. Later netlists keep it, and the sizing above is
# only reported against it.
set sized_outline [format "%.2f x %.2f um" $die_width $die_height]
if {[info exists ::env(BBF_FROZEN_DIE)]} {
  lassign $::env(BBF_FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
}
set core_area [expr {$core_width * $core_height}]

# the lane macros go two to an edge, so the core must hold two and their channel
set lane_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set lane_width [expr {[$master getWidth] / double($dbu)}]
  }
}
set lane_row [expr {2.0 * $lane_width + $::env(BBF_LANE_CHANNEL)}]
if {$lane_row > $core_width} {
  error [format "floorplan: two lane macros and their channel need %.2f um, the core is %.2f um wide" $lane_row $core_width]
}

set report [list \
  [format "cells                  %8d (%d without buffers and ties, %d flops)" $cell_count $logic_count $flop_count] \
  [format "cell area              %12.1f um2 without buffers (%.1f um2 of buffers left out)" $cell_area $buffer_area] \
  [format "scan flop increase     %12.1f um2" $scan_extra] \
  [format "macro area             %12.1f um2" $macro_area] \
  [format "core target            %12.1f um2 = (%.1f + %.1f) / %.2f" $core_target $sized_area $macro_area $utilization] \
  [format "core margin            %8.2f x %.2f um" $margin_x $margin_y] \
  [format "die height exact       %10.3f um for a %.2f:1 die" $die_height_exact $ratio] \
  [format "core                   %10.2f x %.2f um = %.1f um2 (%d rows)" $core_width $core_height $core_area [expr {round($core_height / $row_height)}]] \
  [format "die                    %10.2f x %.2f um, ratio %.4f (sizing alone: %s)" $die_width $die_height [expr {$die_width / $die_height}] $sized_outline] \
  [format "utilization at sizing  %10.2f %%" [expr {100.0 * ($sized_area + $macro_area) / $core_area}]]]
puts "\nFloorplan sizing\n[join $report \n]\n"
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
puts $out [join $report \n]
close $out

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
