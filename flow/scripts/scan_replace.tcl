# every flop becomes a scan flop here, because scan_replace crashes on this kit once the
# power grid exists; the chains are stitched after global placement
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "scan_replace left $plain flops without scan"
}
