# Layer parasitics for the flow's estimates (LAYER_PARASITICS_FILE): the sign-off's
# corners, see bbf_rc.tcl.
source [file join [file dirname [info script]] bbf_rc.tcl]
::bbf_rc::set_corners
