global sram_clock_pins
foreach entry $sram_clock_pins {
  lassign $entry iterm register
  $iterm connect [$register getNet]
}

# the leaves behind clock gates span most of a partition, and the tree leaves
# them unbuffered (155 ps of clock slew at SS on the bank); 30 um brought them to 49
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

if { [info exists ::env(PARTITION_CLOCK_FILES)] } {
  source [file join [file dirname [info script]] cts_balance.tcl]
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
