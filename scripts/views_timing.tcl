namespace eval ::bbf_views {
  variable kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  variable cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  variable sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  variable macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}

# flat block with its extraction at the corner
# Budgets count from the clock edge at the port: a Liberty model has no registers
# to take the mean clock arrival from, so both sides read the constraints before
# the tree is marked built.
proc ::bbf_views::read_flat {corner odb spef scratch} {
  variable kit
  variable cell_corners
  variable sram_corners
  variable macros
  set ::env(BBF_VIEWS) 1
  define_corners $corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  read_db $odb
  source flow/scripts/bbf_rc.tcl
  ::bbf_rc::read_corners $spef $scratch/bbf
  file delete $scratch/bbf.$corner.spef
  read_sdc constraints/bbf_func.sdc
  set_propagated_clock [all_clocks]
}

# abstract and the two models of the corner in a wrapper of the block's ports
# The late model times setup and the early model hold, as a chip reads them with
# read_liberty -max and -min.
proc ::bbf_views::read_view {corner late early scratch lef} {
  variable kit
  set ::env(BBF_VIEWS) 1
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $lef
  read_liberty -max $late
  read_liberty -min $early
  set master [[ord::get_db] findMaster bbf]
  if {$master eq "NULL"} {
    error "bbf_views: $lef has no macro bbf"
  }

  set ports {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend ports $bus $bit
      dict set directions $bus $direction
    } else {
      dict set ports $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $ports {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $scratch/bbf_wrapper.v w]
  puts $wrapper "module bbf_wrapper ([join [dict keys $ports] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  bbf u_bbf (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $scratch/bbf_wrapper.v
  link_design bbf_wrapper
  if {[get_name [get_property [get_cells u_bbf] liberty_cell]] ne "bbf"} {
    error "bbf_views: u_bbf is not linked to a cell bbf"
  }

  read_sdc constraints/bbf_func.sdc
  set_propagated_clock [all_clocks]
}

# worst slack per clock, inputs to registers and registers to outputs
# Paths under set_max_delay (resets, crossings) form a group of their own.
proc ::bbf_views::boundary_slacks {} {
  set slacks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {direction from to} [list \
        in [all_inputs -no_clocks] $clock \
        out $clock [all_outputs]] {
      foreach {kind delay} {setup max hold min} {
        foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
          set group $name/$direction/[expr {[$end is_path_delay] ? "${delay}_delay" : $kind}]
          set slack [get_property $end slack]
          if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
            dict set slacks $group $slack
          }
        }
      }
    }
  }
  return $slacks
}

proc ::bbf_views::put_worst {out ends key} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $out "$key $worst"
  }
}

# worst slack of each port, clock, edge at the port and analysis
# Lines read "port clock rise|fall max|min slack".
proc ::bbf_views::port_slacks {file} {
  set out [open $file w]
  set inputs [lsort [lmap port [all_inputs -no_clocks] {get_name $port}]]
  set outputs [lsort [lmap port [all_outputs] {get_name $port}]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach delay {max min} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
          ::bbf_views::put_worst $out $ends "$port $clock $edge $delay"
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach delay {max min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
          ::bbf_views::put_worst $out $ends "$port $clock $edge $delay"
        }
      }
    }
  }
  close $out
}
