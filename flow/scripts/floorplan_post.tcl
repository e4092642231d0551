source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] vt_limit.tcl]

# after the scan swap, which makes new flops
if { $::env(DESIGN_NAME) eq "prefetch_tracker" } {
  source [file join [file dirname [info script]] tracker_fences.tcl]
}
