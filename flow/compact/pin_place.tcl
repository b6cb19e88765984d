# Pin stretches of release 2.0 (specification, Release 2.0 floorplan, Pins), found from
# the placed macros. Each stretch keeps one halo from a macro's outline and from the die
# corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {$die_height / 2.0}]
set halo $::env(BBF_MACRO_HALO)

set north_lane_east 0.0
set north_lane_bottom $die_height
set south_west_lane_top 0.0
set histories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set y_min [expr {[$box yMin] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    if {$y_min > $die_middle} {
      set north_lane_east [expr {max($north_lane_east, [$box xMax] / double($dbu))}]
      set north_lane_bottom [expr {min($north_lane_bottom, $y_min)}]
    } elseif {[$box xMax] / double($dbu) < $die_width / 2.0} {
      set south_west_lane_top [expr {max($south_west_lane_top, $y_max)}]
    }
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend histories [list $y_min $y_max]
  }
}
set histories [lsort -real -index 0 $histories]
if {[llength $histories] != 2 || $north_lane_east == 0.0 || $south_west_lane_top == 0.0} {
  error "pin_place: macros not found (histories [llength $histories], north lane east $north_lane_east, south-west lane top $south_west_lane_top)"
}
lassign [lindex $histories 0] lower_bottom lower_top
lassign [lindex $histories 1] upper_bottom upper_top

# west, between the two west lanes: compute-side inputs, their clock and reset, scan control
set_io_pin_constraint -region left:[format %.2f-%.2f [expr {$south_west_lane_top + $halo}] [expr {$north_lane_bottom - $halo}]] -pin_names {core_clk core_rst_n bm_trigger bm_arrival[*] bm_compress[*] fe_valid fe_data[*] scan_en test_mode scan_in[*]}

# east, above the upper history: setpoints, link ready, scan outputs
# The outer loop's output registers then sit beside the configuration registers that
# hold its gains and limits, and away from lane 1's pin-end logic in the south-east.
set_io_pin_constraint -region right:[format %.2f-%.2f [expr {$upper_top + $halo}] [expr {$die_height - $halo}]] \
  -pin_names {fe_ready sp_valid sp_amplitude[*] sp_phase[*] scan_out[*]}

# east, at the mouth of the channel between the history macros: estimates
set_io_pin_constraint -region right:[format %.2f-%.2f [expr {$lower_top + $halo}] [expr {$upper_bottom - $halo}]] \
  -pin_names {est_valid est_cavity[*] est_detuning[*] est_beamload[*]}

# north, east of the north lane: ahb-lite slave with its clock and reset
set_io_pin_constraint -region top:[format %.2f-%.2f [expr {$north_lane_east + $halo}] [expr {$die_width - 2.0 * $halo}]] \
  -pin_names {fabric_clk fabric_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp}
