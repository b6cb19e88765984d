# Clock nets over the library's fanout limit of 8
# On a flat region of sinks the tree builder can hang more buffers on one tree buffer
# than the limit allows (16 on each first-level buffer of fabric_clk in run r10). The
# loads are split by place into groups of at most eight, each behind a new buffer of
# the driver's own size, so that every branch of that level gains the same delay.
# Antenna diodes on a clock net are not counted, as they switch nothing.
namespace eval ::bbf_clock {}

proc ::bbf_clock::split_fanout {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set master [[[$driver getInst] getMaster] getName]
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach entry $group {
        lassign $entry load_x load_y name
        incr x $load_x
        incr y $load_y
        # database names keep their escapes, which get_pins reads as literal brackets
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          error "bbf_clock: clock load $name not found"
        }
        lappend pins $pin
      }
      set x [expr {$x / double([llength $group] * $dbu)}]
      set y [expr {$y / double([llength $group] * $dbu)}]
      insert_buffer -buffer_cell $master -load_pins $pins -buffer_name ${prefix}_$split \
        -net_name ${prefix}_net_$split -location [list $x $y]
      puts "bbf_clock: ${prefix}_$split ($master) takes [llength $group] loads of [$net getName]"
      incr split
    }
  }
  return $split
}
