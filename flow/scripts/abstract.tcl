# one corner a session: with both loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr { [info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final" }]

# views are written from the constraints without their driving cells, which
# write_timing_model would otherwise count into every arc
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set filtered [open $::env(RESULTS_DIR)/${stem}_views.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $filtered $line
  }
}
close $source
close $filtered
load_design $stem.odb ${stem}_views.sdc

# a view taken before routing has estimated wires and, before the tree, ideal clocks
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { ![string match 3_* $stem] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set views [file join $::env(WORK_HOME) views]
file mkdir $views

# mean clock arrival at the level's registers, which the top balances its own registers against
source /opt/signoff/sdc.tcl
set arrival [open [file join $views $::env(DESIGN_NAME)_$corner.clock] w]
puts $arrival [format %.1f [mean_clock_arrival clk]]
close $arrival

write_timing_model -scene $corner [file join $views $::env(DESIGN_NAME)_$corner.lib]
write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
