set corner $::env(BBF_CORNER)
set side $::env(BBF_CHECK)
set views $::env(BBF_VIEWS_DIR)
set check $views/check
file mkdir $check

source scripts/views_timing.tcl

if {$side eq "flat"} {
  file delete $check/flat_$corner.txt
  ::bbf_views::read_flat $corner $::env(BBF_ODB) $::env(BBF_SPEF) $check
  set out [open $check/flat_$corner.txt w]
  dict for {group slack} [::bbf_views::boundary_slacks] {
    puts $out "$group $slack"
  }
  close $out
  exit
}

if {$side ne "view"} {
  error "views_check: BBF_CHECK must be flat or view"
}

# views as the chip reads them
foreach name [list bbf.lef bbf_$corner.lib bbf_${corner}_min.lib bbf.v bbf_func.sdc bbf_shift.sdc] {
  if {![file exists $views/$name]} {
    error "views_check: $views/$name is missing"
  }
}
if {![file exists $check/flat_$corner.txt]} {
  error "views_check: no flat figures $check/flat_$corner.txt, run with BBF_CHECK=flat first"
}
::bbf_views::read_view $corner $views/bbf_$corner.lib $views/bbf_${corner}_min.lib $check $views/bbf.lef

# abstract: supply pins on TopMetal1, TopMetal2 free
set master [[ord::get_db] findMaster bbf]
if {$master eq "NULL"} {
  error "views_check: bbf.lef has no macro bbf"
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    error "views_check: bbf.lef has no pin $supply"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    error "views_check: pin $supply has no TopMetal1 shape in bbf.lef"
  }
  puts "views_check: bbf.lef pin $supply, $shapes TopMetal1 shapes"
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "TopMetal2"} {
    error "views_check: bbf.lef obstructs TopMetal2"
  }
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
puts "views_check: bbf.lef obstructs $blocked"

# pins of the abstract and the models
set pins {}
set signals {}
foreach mterm [$master getMTerms] {
  lappend pins [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach library [list bbf_$corner bbf_${corner}_min] {
  if {[get_lib_cells -quiet $library/bbf] eq ""} {
    error "views_check: $library.lib has no cell bbf in library $library"
  }
  set modelled {}
  set buses {}
  foreach port [get_lib_pins $library/bbf/*] {
    set name [get_name $port]
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
    lappend modelled $name
  }
  set modelled [lmap name $modelled {if {[dict exists $buses $name]} continue; set name}]
  if {[lsort $modelled] ne [lsort $pins]} {
    error "views_check: pins of bbf.lef and $library.lib differ"
  }
}

# netlist without physical-only cells
set netlist [open $views/bbf.v r]
set module 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+bbf\s*\(} $line]} {
    set module 1
  }
  if {[regexp {^\s*(sg13g2_(fill|decap)_\S+)\s} $line -> cell]} {
    error "views_check: bbf.v still has $cell"
  }
}
close $netlist
if {!$module} {
  error "views_check: bbf.v has no module bbf"
}

# mode constraints: no driving cell, every input named, every output with a budget
foreach mode {func shift} {
  set in [open $views/bbf_$mode.sdc r]
  set text [read $in]
  close $in
  if {[regexp -line {^set_driving_cell} $text]} {
    error "views_check: bbf_$mode.sdc sets a driving cell"
  }
  foreach clock {core_clk fabric_clk} {
    if {![regexp "create_clock -name $clock " $text]} {
      error "views_check: bbf_$mode.sdc creates no clock $clock"
    }
  }
  set named [lmap {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {set port}]
  set budgeted [lmap {match port} [regexp -all -inline -line {^set_output_delay .*\[get_ports \{([^\}]*)\}\]$} $text] {set port}]
  dict for {port direction} $signals {
    if {$direction eq "input" && $port ni $named} {
      error "views_check: bbf_$mode.sdc names no input $port"
    }
    if {$direction eq "output" && $port ni $budgeted} {
      error "views_check: bbf_$mode.sdc gives output $port no delay"
    }
  }
  puts "views_check: bbf_$mode.sdc constrains all [dict size $signals] signal ports"
}

# models of this corner alone
set conditions {slow {1.08 125} typ {1.2 25} fast {1.32 -40}}
foreach name [list bbf_$corner.lib bbf_${corner}_min.lib] {
  set in [open $views/$name r]
  set text [read $in]
  close $in
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
    error "views_check: $name has no nominal voltage or temperature"
  }
  lassign [dict get $conditions $corner] expected_voltage expected_temperature
  if {$voltage != $expected_voltage || $temperature != $expected_temperature} {
    error "views_check: $name is at $voltage V and $temperature C, not at the $corner corner"
  }
}

# parasitics: capacitance scale of the corner's SPEF
source flow/scripts/bbf_rc.tcl
if {$corner ne "typ"} {
  set units {}
  foreach spef [list $::env(BBF_SPEF) $views/bbf_$corner.spef] {
    if {![file exists $spef]} {
      error "views_check: $spef is missing"
    }
    set in [open $spef r]
    set value ""
    while {$value eq "" && [gets $in line] >= 0} {
      regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit
    }
    close $in
    if {$value eq ""} {
      error "views_check: no *C_UNIT line in $spef"
    }
    lappend units $value $unit
  }
  lassign $units nominal nominal_unit scaled scaled_unit
  set expected [expr {$nominal * [::bbf_rc::corner_scale $corner]}]
  if {$scaled_unit ne $nominal_unit || abs($scaled - $expected) > 1e-6 * $expected} {
    error "views_check: bbf_$corner.spef has *C_UNIT $scaled $scaled_unit, not $expected $nominal_unit"
  }
  puts "views_check: bbf_$corner.spef *C_UNIT $scaled $scaled_unit, nominal $nominal $nominal_unit"
}

set view [::bbf_views::boundary_slacks]

# flat against view
set flat {}
set in [open $check/flat_$corner.txt r]
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+/(in|out)/(setup|hold|max_delay|min_delay)) (-?[0-9.]+(e[+-]?[0-9]+)?)$} $line -> group - - slack]} {
    error "views_check: flat_$corner.txt: unparsed line '$line'"
  }
  dict set flat $group $slack
}
close $in
if {[dict size $flat] == 0} {
  error "views_check: flat_$corner.txt has no path group"
}

# The models may be at most 5 ps more optimistic than the flat block in any group,
# and no more pessimistic than the sign-off's record tolerance, 2% of the period.
set report [open $check/compare_$corner.txt w]
puts $report [format "boundary slack at %s, budgets from the clock ports (ns)" $corner]
puts $report [format "%-24s %10s %10s %10s" "path group" flat view difference]
set missing {}
set over {}
foreach group [lsort [dict keys [dict merge $flat $view]]] {
  if {![dict exists $flat $group] || ![dict exists $view $group]} {
    lappend missing $group
    continue
  }
  set flat_slack [dict get $flat $group]
  set view_slack [dict get $view $group]
  set difference [expr {$view_slack - $flat_slack}]
  set period [get_property [get_clocks [lindex [split $group /] 0]] period]
  set note ""
  if {$difference > 0.005} {
    set note "more optimistic than 5 ps"
    lappend over $group
  } elseif {$difference < -0.02 * $period} {
    set note "more pessimistic than 2% of the period"
    lappend over $group
  }
  puts $report [format "%-24s %10.3f %10.3f %+10.3f  %s" $group $flat_slack $view_slack $difference $note]
}
close $report
set in [open $check/compare_$corner.txt r]
puts "\n[read $in]"
close $in
if {[llength $missing]} {
  error "views_check: timed on one side only: $missing"
}
if {[llength $over]} {
  error "views_check: the views differ from the flat block in $over"
}
