read_db $::env(BBF_ODB)
set block [ord::get_db_block]

# chain order as stitched
set expected [dict create]
set file [open $::env(BBF_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set expected $chain {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend expected $chain $name
  }
}
close $file
if {[dict size $expected] != 8} {
  puts "MISS  [dict size $expected] chains in $::env(BBF_CHAINS), 8 expected"
  exit 1
}

# scan pins and gates reached from a net through buffers and delay cells only
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {$pin eq "SCD" || [string match scan_output_gate_* [$inst getName]]} {
          lappend found $inst
        }
      }
    }
    set frontier $next
  }
  return $found
}

# output ports reached from a net through buffers
proc scan_ports {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        lappend found [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set frontier $next
  }
  return $found
}

set failures 0
dict for {chain names} $expected {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set problem ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $traced] flops"
      break
    }
    set inst [lindex $loads 0]
    if {[string match scan_output_gate_* [$inst getName]]} {
      set ports [scan_ports [[$inst findITerm X] getNet]]
      if {$ports ne [list "scan_out\[$chain\]"]} {
        set problem "ends at [$inst getName], which drives $ports"
      }
      break
    }
    lappend traced [$inst getName]
    if {[llength $traced] > [llength $names]} {
      set problem "longer than its [llength $names] flops"
      break
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$problem eq "" && $traced ne $names} {
    set index 0
    foreach got $traced want $names {
      if {$got ne $want} break
      incr index
    }
    set problem "differs at position $index ([lindex $traced $index] for [lindex $names $index])"
  }
  if {$problem eq ""} {
    puts [format "  ok    chain %d  %5d flops  scan_in\[%d\] to scan_out\[%d\]" $chain [llength $traced] $chain $chain]
  } else {
    puts "  MISS  chain $chain $problem"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
