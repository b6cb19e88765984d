source scripts/views_timing.tcl
set corner $::env(BBF_CORNER)
set scratch $::env(BBF_SCRATCH)
file mkdir $scratch

if {$::env(BBF_SIDE) eq "flat"} {
  ::bbf_views::read_flat $corner $::env(BBF_ODB) $::env(BBF_SPEF) $scratch
} elseif {$::env(BBF_SIDE) eq "view"} {
  ::bbf_views::read_view $corner $::env(BBF_LATE) $::env(BBF_EARLY) $scratch $::env(BBF_LEF)
} else {
  error "views_calibrate: BBF_SIDE must be flat or view"
}
::bbf_views::port_slacks $::env(BBF_PORT_SLACKS)
