read_db $::env(BBF_ODB)
set block [ord::get_db_block]

# chain faults for the self-test
# "cut CHAIN N" leaves the scan input of the Nth flop open. "bypass CHAIN N" feeds the
# (N+1)th flop from the net that feeds the Nth, which shortens the chain by one.
set mutant [expr {[info exists ::env(BBF_SCAN_MUTANT)] ? $::env(BBF_SCAN_MUTANT) : ""}]
if {$mutant ne ""} {
  lassign $mutant kind chain position
  set names {}
  set current -1
  set file [open $::env(BBF_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$current == $chain && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  set flop [$block findInst [lindex $names $position]]
  set next [$block findInst [lindex $names [expr {$position + 1}]]]
  if {$flop eq "NULL" || $next eq "NULL"} {
    error "write_netlist: no flop at position $position of chain $chain"
  }
  switch $kind {
    cut {
      [$flop findITerm SCD] disconnect
      puts "mutant: SCD of [$flop getName] left open"
    }
    bypass {
      set net [[$flop findITerm SCD] getNet]
      [$next findITerm SCD] disconnect
      [$next findITerm SCD] connect $net
      puts "mutant: [$flop getName] bypassed, SCD of [$next getName] moved to [$net getName]"
    }
    default {
      error "write_netlist: unknown mutant $kind"
    }
  }
}

write_verilog $::env(BBF_NETLIST)
