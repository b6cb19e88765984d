set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set halo $::env(BBF_MACRO_HALO)

# free stretches beside the macros
set lane_east 0.0
set die_middle [expr {[$die yMax] / 2.0}]
set history_bottom $die_width
set history_top 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [$box yMin] > $die_middle} {
    set lane_east [expr {max($lane_east, [$box xMax] / double($dbu))}]
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set history_bottom [expr {min($history_bottom, [$box yMin] / double($dbu))}]
    set history_top [expr {max($history_top, [$box yMax] / double($dbu))}]
  }
}
set die_height [expr {[$die yMax] / double($dbu)}]
set ahb_from [expr {$lane_east + $halo}]
set ahb_to [expr {$die_width - 2.0 * $halo}]
set east_low [expr {$history_bottom - $halo}]
set east_high [expr {$history_top + $halo}]

# west: compute-side inputs, their clock and reset, scan control
set_io_pin_constraint -region left:* -pin_names {core_clk core_rst_n bm_trigger bm_arrival[*] bm_compress[*] fe_valid fe_data[*] scan_en test_mode scan_in[*]}

# east, below the history macros: setpoints, link ready, scan outputs
set_io_pin_constraint -region right:[format %.2f-%.2f $halo $east_low] -pin_names {fe_ready sp_valid sp_amplitude[*] sp_phase[*] scan_out[*]}

# east, above the history macros: estimates
set_io_pin_constraint -region right:[format %.2f-%.2f $east_high [expr {$die_height - $halo}]] -pin_names {est_valid est_cavity[*] est_detuning[*] est_beamload[*]}

# north, beside the lane macros: ahb-lite slave with its clock and reset
set_io_pin_constraint -region top:[format %.2f-%.2f $ahb_from $ahb_to] -pin_names {fabric_clk fabric_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp}
