set constraint_mode func
source [file join [file dirname [info script]] prefetch_tracker.sdc]
