# Every signal pin at its place in release 2.0's abstract (BBF_PIN_REFERENCE), so that
# the chip can take either release in one slot. The flow's pin placer is then skipped.
set lef [open $::env(BBF_PIN_REFERENCE)]
set name ""
set placed 0
foreach line [split [read $lef] \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set supply 0
    set rects {}
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {USE (POWER|GROUND)} $line]} {
    set supply 1
  } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    lappend rects [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {^  END } $line]} {
    if {!$supply} {
      if {[llength $rects] != 1} {
        error "pin_place: $name has [llength $rects] rectangles in $::env(BBF_PIN_REFERENCE)"
      }
      lassign [lindex $rects 0] layer x1 y1 x2 y2
      place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr placed
    }
    set name ""
  }
}
close $lef
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$placed != $signals} {
  error "pin_place: placed $placed of $signals signal pins"
}
puts "pin_place: $placed pins at release 2.0's places"
