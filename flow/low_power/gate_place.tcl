# Clock gates beside the registers they drive
# A gate of a register bank (at most BBF_GATE_BANK_MAX loads, default 64) is moved to the
# centre of its loads' cells and the placement is legalized again, so that its gated net
# is short and the tree builder hangs the bank's few buffers beside it. The gates of whole
# units (the lanes, the reciprocal, the outer loop and the staged configuration), whose
# loads spread over a unit, stay where global placement put them. Each moved gate's
# distance to the centre of its loads is reported before and after legalization; the step
# fails if a bank gate ends more than BBF_GATE_NEAR_UM (default 20 um) from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_max [expr {[info exists ::env(BBF_GATE_BANK_MAX)] ? $::env(BBF_GATE_BANK_MAX) : 64}]
set near_um [expr {[info exists ::env(BBF_GATE_NEAR_UM)] ? $::env(BBF_GATE_NEAR_UM) : 20}]

proc gate_place_centre {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set sx 0
  set sy 0
  set n 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr n
  }
  return [list $n [expr {$sx / max($n, 1)}] [expr {$sy / max($n, 1)}]]
}

proc gate_place_distance {gate} {
  lassign [gate_place_centre $gate] n cx cy
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($x - $cx) + abs($y - $cy)}]
}

set moved {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  lassign [gate_place_centre $inst] n cx cy
  if {$n == 0} {
    error "gate_place: [$inst getName] drives nothing"
  }
  if {$n > $bank_max} {
    puts "gate_place: [$inst getName] drives $n loads, a unit's gate, left in place"
    continue
  }
  set before [gate_place_distance $inst]
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {$cx - $w / 2}] [expr {$cy - $h / 2}]
  $inst setPlacementStatus PLACED
  lappend moved [list $inst $n $before]
}

detailed_placement
check_placement

set far 0
foreach entry $moved {
  lassign $entry inst n before
  set after [gate_place_distance $inst]
  puts [format "gate_place: %-60s %3d loads, %7.1f um from their centre before, %5.1f um after" \
    [$inst getName] $n [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  if {$after > $near_um * $dbu} {
    puts "gate_place: MISS [$inst getName] ends [expr {double($after) / $dbu}] um from its registers"
    incr far
  }
}
puts "gate_place: [llength $moved] bank gates placed beside their registers, $far further than $near_um um"
if {$far > 0} {
  error "gate_place: $far bank gates are not beside their registers"
}
