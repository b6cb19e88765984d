# Parasitics at the sign-off's corners, shared by the flow's stages, the repair round
# and the correlation report.
#
# The sign-off extracts the routed block once with the kit's OpenRCX rules
# (IHP_rcx_patterns.rules, nominal) and times the slow corner with that capacitance
# times 1.12 and the fast corner with it times 0.88; resistance and the via
# resistances of the technology LEF stay as they are. The platform's estimate
# (setRC.tcl) is one nominal set for every corner, with 2 ohm vias where the
# technology LEF and the extraction have 20 (Via1 to Via4), 4 (TopVia1) and 2.2
# (TopVia2). Here both the estimate before routing and the extraction after it take
# the sign-off's values for each corner, so that repair sees what the sign-off
# measures.

namespace eval ::bbf_rc {
  # capacitance scale of each corner, by the name's first letters
  variable scale [dict create slow 1.12 typ 1.0 fast 0.88]
  variable layer_calls {}
  variable wire_calls {}
}

proc ::bbf_rc::corner_scale {corner} {
  variable scale
  dict for {key value} $scale {
    if {[string match ${key}* $corner]} {
      return $value
    }
  }
  error "bbf_rc: no capacitance scale for corner $corner"
}

# The platform's nominal values, read by running its setRC.tcl against recorders.
proc ::bbf_rc::read_platform {} {
  variable layer_calls
  variable wire_calls
  set layer_calls {}
  set wire_calls {}
  rename ::set_layer_rc ::bbf_rc::orig_set_layer_rc
  rename ::set_wire_rc ::bbf_rc::orig_set_wire_rc
  proc ::set_layer_rc {args} { lappend ::bbf_rc::layer_calls $args }
  proc ::set_wire_rc {args} { lappend ::bbf_rc::wire_calls $args }
  set failed [catch {source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl} message]
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::bbf_rc::orig_set_layer_rc ::set_layer_rc
  rename ::bbf_rc::orig_set_wire_rc ::set_wire_rc
  if {$failed} {
    error "bbf_rc: reading the platform's setRC.tcl failed: $message"
  }
  if {[llength $layer_calls] == 0 || [llength $wire_calls] == 0} {
    error "bbf_rc: the platform's setRC.tcl set no layer or wire values"
  }
}

# Via resistance of a cut layer in the technology, in kilohm (the timer's unit).
proc ::bbf_rc::via_kohm {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "bbf_rc: no layer $name in the technology"
  }
  set ohms [$layer getResistance]
  if {$ohms <= 0} {
    error "bbf_rc: layer $name has no resistance in the technology"
  }
  return [expr {$ohms / 1000.0}]
}

# Estimation values for every loaded corner: the platform's metal values with the
# corner's capacitance scale, and the technology's via resistances.
proc ::bbf_rc::set_corners {} {
  variable layer_calls
  variable wire_calls
  read_platform
  set corners [sta::scenes]
  if {[llength $corners] == 0} {
    error "bbf_rc: no timing corner is defined"
  }
  foreach corner $corners {
    set factor [corner_scale $corner]
    foreach call $layer_calls {
      set options [dict create {*}$call]
      if {[dict exists $options -via]} {
        set_layer_rc -corner $corner -via [dict get $options -via] \
          -resistance [via_kohm [dict get $options -via]]
      } else {
        set_layer_rc -corner $corner -layer [dict get $options -layer] \
          -resistance [dict get $options -resistance] \
          -capacitance [expr {[dict get $options -capacitance] * $factor}]
      }
    }
    foreach call $wire_calls {
      set kind [lindex $call 0]
      set options [dict create {*}[lrange $call 1 end]]
      set_wire_rc -corner $corner $kind -resistance [dict get $options -resistance] \
        -capacitance [expr {[dict get $options -capacitance] * $factor}]
    }
    puts [format "bbf_rc: corner %s, capacitance x %.2f, vias from the technology" $corner $factor]
  }
}

# Extraction as the sign-off does it: the kit's rules once, then one SPEF a corner
# with the capacitance unit scaled, each read for its own corner.
proc ::bbf_rc::extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  read_corners $prefix.spef $prefix
}

# A nominal SPEF, written again for each corner with its capacitance unit scaled
# (PREFIX.CORNER.spef) and read for that corner. EXTRA scales it further, to find
# the nets within a margin of their limits.
proc ::bbf_rc::read_corners {spef prefix {extra 1.0}} {
  foreach corner [sta::scenes] {
    set factor [expr {[corner_scale $corner] * $extra}]
    set in [open $spef r]
    set out [open $prefix.$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line [format "*C_UNIT %g %s" [expr {$value * $factor}] $unit]
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} {
      error "bbf_rc: no *C_UNIT line in $spef"
    }
    read_spef -corner $corner $prefix.$corner.spef
    puts [format "bbf_rc: %s read for corner %s (capacitance x %.2f)" $prefix.$corner.spef $corner $factor]
  }
}

# Worst slack, slew and capacitance a corner, for the run records.
proc ::bbf_rc::report_corners {title} {
  puts "bbf_rc: $title"
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "  %-5s setup %8.3f  hold %8.3f  setup TNS %9.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
