# shift runs clk at the tester's 10 ns
set constraint_mode shift
source [file join [file dirname [info script]] prefetch_tracker.sdc]
