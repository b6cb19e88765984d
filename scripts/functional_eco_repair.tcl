# The repair round of every build (scripts/eco.tcl) runs on the transplant's routed
# database and extraction. It may size and buffer, but the cells that it does not
# resize stay where they are, so that the placement of the release holds.
namespace eval ::functional_eco {
  variable masters [dict create]
  variable locations [dict create]
}

rename remove_fillers ::functional_eco::remove_fillers
proc remove_fillers {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::functional_eco::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::functional_eco::locations [$inst getName] [$inst getLocation]
  }
  ::functional_eco::remove_fillers {*}$args
}

rename detailed_placement ::functional_eco::detailed_placement
proc detailed_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::functional_eco::masters $name]} continue
    if {[dict get $::functional_eco::masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  ::functional_eco::detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

source scripts/eco.tcl

# outlines of the cells that the ECO added, in um, for the layout picture
# (the transplant's list of the release's cells)
set release [dict create]
set names [open $::env(BBF_FECO_RELEASE_CELLS)]
foreach name [split [read $names] "\n"] {
  dict set release $name 1
}
close $names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outlines [open $::env(BBF_ECO_REPORTS)/added_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $outlines [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outlines

# release cells that this round removed, or resized and moved
set changed [open $::env(BBF_ECO_REPORTS)/changed_cells.txt w]
dict for {name location} $::functional_eco::locations {
  if {![dict exists $release $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location} {
    puts $changed $name
  }
}
close $changed
