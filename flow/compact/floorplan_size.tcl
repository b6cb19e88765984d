# Outline of release 2.0: the largest 3:2 die within the die area goal
# (BBF_DIE_AREA_MAX) whose core, inside release 1.1's margins, is whole rows high and
# whole tracks wide. Rows are counted down from the height that the goal allows at the
# aspect ratio, and tracks down from the ratio times the die height that follows, so
# that the die never exceeds the goal. flow/scripts/floorplan_size.tcl then sizes the
# synthesized netlist against that die as it does for release 1.1's frozen outline.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site [$db findMaster sg13g2_inv_1]
set row_height [expr {[$site getHeight] / double($dbu)}]
set x_grid 0.48
set margin_x [expr {ceil($::env(BBF_CORE_MARGIN) / $x_grid) * $x_grid}]
set margin_y [expr {ceil($::env(BBF_CORE_MARGIN) / $row_height) * $row_height}]
set ratio $::env(BBF_ASPECT_RATIO)
set area_max $::env(BBF_DIE_AREA_MAX)

set height_max [expr {sqrt($area_max / $ratio)}]
set rows [expr {int(floor(($height_max - 2.0 * $margin_y) / $row_height + 1e-9))}]
set die_height [expr {$rows * $row_height + 2.0 * $margin_y}]
set tracks [expr {int(floor(($ratio * $die_height - 2.0 * $margin_x) / $x_grid + 1e-9))}]
set die_width [expr {$tracks * $x_grid + 2.0 * $margin_x}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > $area_max} {
  error [format "floorplan: die %.2f x %.2f um = %.1f um2 exceeds the goal of %.1f um2" $die_width $die_height $die_area $area_max]
}
set outline [list \
  [format "die area goal          %12.1f um2, ratio %.2f" $area_max $ratio] \
  [format "die height at the goal %10.3f um = sqrt(%.1f / %.2f)" $height_max $area_max $ratio] \
  [format "rows                   %8d = floor((%.3f - 2 x %.2f) / %.2f)" $rows $height_max $margin_y $row_height] \
  [format "tracks                 %8d = floor((%.2f x %.2f - 2 x %.2f) / %.2f)" $tracks $ratio $die_height $margin_x $x_grid] \
  [format "die area               %12.1f um2 (%.1f um2 under the goal)" $die_area [expr {$area_max - $die_area}]]]

set ::env(BBF_FROZEN_DIE) [format "%.2f %.2f" $die_width $die_height]
source flow/scripts/floorplan_size.tcl

puts "\nOutline from the die area goal\n[join $outline \n]\n"
set out [open $::env(REPORTS_DIR)/floorplan_size.rpt a]
puts $out [join $outline \n]
close $out
