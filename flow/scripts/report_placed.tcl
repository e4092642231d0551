source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/placed_summary.rpt w]

proc line { text } {
  global out
  puts $text
  puts $out $text
}

# cells and area
set counts [dict create cells 0 flops 0 buffers 0 taps 0 slvt 0 lvt 0 rvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    dict set areas macros [expr { [dict get $areas macros] + $area }]
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    dict set areas taps [expr { [dict get $areas taps] + $area }]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr { [dict get $areas cells] + $area }]
  if { [string match SDF* $name] } {
    dict incr counts flops
  }
  if { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}

# free core: the core less macros and their halos, the rows being cut around them
set sites 0
foreach row [$block getRows] {
  incr sites [$row getSiteCount]
}
set site [[lindex [$block getRows] 0] getSite]
set free [expr { $sites * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]] }]
set placed [expr { [dict get $areas cells] + [dict get $areas taps] }]

line "level $::env(DESIGN_NAME), stage 3_place"
line [format "cells %d (flops %d, buffers %d), taps %d" [dict get $counts cells] \
  [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps]]
line [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2" [dict get $areas cells] \
  [dict get $areas taps] [dict get $areas macros]]
line [format "utilization %.1f%% of %.1f um2 in rows" [expr { 100 * $placed / $free }] $free]
line [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts lvt] \
  [dict get $counts rvt] [dict get $counts slvt] \
  [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]]

# timing at SS with the SDC's derates and uncertainty, clocks ideal
line "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
line "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps (ideal clocks)"

# worst paths: start, end, logic depth
set seen {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
  -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key "[regsub -all {\[\d+\]} $start {[*]}] [regsub -all {\[\d+\]} $end {[*]}]"
  if { [dict exists $seen $key] } {
    dict incr seen $key
    continue
  }
  dict set seen $key 1
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
      incr depth
    }
  }
  line [format "path %8.1f ps  %2d levels  %s -> %s" [get_property $path_end slack] \
    [expr { $depth - 1 }] $start $end]
  if { [dict size $seen] >= 12 } {
    break
  }
}
close $out
