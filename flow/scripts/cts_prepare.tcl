source flow/scripts/scan_stitch.tcl
global_connect

# buffer the scan enable and the new chain nets
# The placement constraints hold scan_en at 0, and repair leaves a constant net unbuffered.
source constraints/bbf_scan.tcl
set_dont_use $::env(DONT_USE_CELLS)

# port buffers for the scan controls
# The flow's port buffering skips inputs under case analysis, and sign-off wants a buffer
# at every port that switches. Each port drives one buffer beside its pin, and the
# design repair below builds the tree after it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
foreach port {scan_en test_mode} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$core xMin] + 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 4 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered -location [list $x $y]
}
estimate_parasitics -placement
repair_design_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# Take the SRAM clock pins off the clock net before the tree is built. The tree builder
# would give them a macro tree of their own, balanced only coarsely against the flops.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_ports} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree builder: [llength $::sram_clock_pins]"
