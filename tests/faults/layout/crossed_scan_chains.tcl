# arguments, unless a release script one folder up has set them
# The damaged block is written back over the database, so give the script a copy.
if {![info exists database]} {
  foreach name {BBF_ODB BBF_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set, and crossed_scan_chains needs BBF_ODB (the routed database to damage) and BBF_CHAINS (its scan chain list)"
    }
  }
  set database $::env(BBF_ODB)
  set chains $::env(BBF_CHAINS)
}

# chain order
set names [dict create]
set file [open $chains]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend names $chain $name
  }
}
close $file

read_db $database
set block [ord::get_db_block]

# Chains 4 and 5 trade tails at the same position, as a stitch that mixed up two
# neighbouring chains would. Both keep their lengths, so only the streams tell.
set position [expr {[llength [dict get $names 4]] / 2}]
set pins {}
foreach chain {4 5} {
  set inst [$block findInst [lindex [dict get $names $chain] $position]]
  if {$inst eq "NULL"} {
    error "no flop at position $position of chain $chain"
  }
  lappend pins [$inst findITerm SCD]
}
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "SCD of [[$first getInst] getName] on [$second_net getName], SCD of [[$second getInst] getName] on [$first_net getName]"
write_db $database
