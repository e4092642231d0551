# setup repair on the placed wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
check_placement -verbose
source [file join [file dirname [info script]] vt_limit.tcl]
