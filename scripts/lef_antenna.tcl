namespace eval ::bbf_antenna {}

# first ANTENNAGATEAREA and ANTENNADIFFAREA of each macro pin in a cell LEF
proc ::bbf_antenna::read_cell_lef {file table_var} {
  upvar $table_var table
  set f [open $file]
  set macro ""
  set pin ""
  while {[gets $f line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        set pin ""
      }
      PIN {
        set pin [lindex $words 1]
      }
      END {
        if {[llength $words] > 1 && [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {$macro ne "" && $pin ne ""} {
          set key [list $macro $pin [lindex $words 0]]
          if {![info exists table($key)]} {
            set table($key) [lindex $words 1]
          }
        }
      }
    }
  }
  close $f
}

# rewrite the abstract LEF with the values of the loaded block
proc ::bbf_antenna::annotate {lef cell_lefs} {
  foreach file $cell_lefs {
    read_cell_lef $file table
  }
  if {![array exists table]} {
    error "lef_antenna: no antenna values in $cell_lefs"
  }

  set values [dict create]
  set missing {}
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    set iterms {}
    if {$net ne "NULL"} {
      set iterms [$net getITerms]
    }
    if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} {
      lappend unread $name
      continue
    }
    foreach iterm $iterms {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set found 0
      if {[info exists table([list $master $pin ANTENNAGATEAREA])]} {
        set gate [expr {$gate + $table([list $master $pin ANTENNAGATEAREA])}]
        incr found
      }
      if {[info exists table([list $master $pin ANTENNADIFFAREA])]} {
        set diff [expr {$diff + $table([list $master $pin ANTENNADIFFAREA])}]
        incr found
      }
      if {$found == 0} {
        lappend missing "$name ($master/$pin)"
      }
    }
    if {[$bterm getIoType] eq "OUTPUT" && $diff == 0} {
      lappend missing "$name (no driver)"
    }
    dict set values $name [list $gate $diff]
  }
  if {[llength $missing] > 0} {
    error "lef_antenna: [llength $missing] pins without antenna values, first [lrange $missing 0 4]"
  }
  puts "lef_antenna: [llength $unread] input pins not read in the block, no values: $unread"

  set f [open $lef]
  set lines [split [read $f] "\n"]
  close $f
  set out {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend out $line
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[join $words " "] eq "USE SIGNAL ;" && [dict exists $values $pin]} {
      lassign [dict get $values $pin] gate diff
      if {$diff > 0} {
        lappend out [format {    ANTENNADIFFAREA %.4f ;} $diff]
      }
      if {$gate > 0} {
        lappend out {    ANTENNAMODEL OXIDE1 ;}
        lappend out [format {      ANTENNAGATEAREA %.4f ;} $gate]
      }
      incr annotated
      set pin ""
    }
  }
  if {$annotated != [dict size $values]} {
    error "lef_antenna: $annotated of [dict size $values] signal pins found in $lef"
  }
  set f [open $lef w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "lef_antenna: $annotated signal pins annotated in $lef"
}
