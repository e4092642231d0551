global sram_clock_pins
foreach entry $sram_clock_pins {
  lassign $entry iterm register
  $iterm connect [$register getNet]
}

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] vt_limit.tcl]
check_placement -verbose
