# The tree builder balances the top's registers against the latest register in
# each partition (the view's max_clock_tree_path), about 70 ps after the
# partitions' mean, which left every partition output short of hold at the
# top's registers. Delay buffers of the latency balancing are taken out again,
# last first, until the top's mean arrival at SS lies within half a buffer of
# the partitions' mean register arrival (block clock pin plus the block's own
# mean from its view).

set partition_latency {}
foreach file $::env(PARTITION_CLOCK_FILES) {
  set stream [open $file]
  dict set partition_latency [regsub {_slow\.clock$} [file tail $file] ""] [string trim [read $stream]]
  close $stream
}

proc partition_arrival { latencies } {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $latencies $master] } {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set pin_arrival [expr { [dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12 }]
    set total [expr { $total + $pin_arrival + [dict get $latencies $master] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 909 "no partition instance matches the clock files $::env(PARTITION_CLOCK_FILES)"
  }
  return [expr { $total / $count }]
}

proc remove_chain_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set removed 0
set chain [lsort -dictionary [lmap cell [get_cells delaybuf_*_clk] { get_full_name $cell }]]
while { 1 } {
  set top [mean_clock_arrival clk slow]
  set target [partition_arrival $partition_latency]
  if { $top - $target < 13.0 || [llength $chain] == 0 } {
    break
  }
  remove_chain_buffer [[ord::get_db_block] findInst [lindex $chain end]]
  set chain [lrange $chain 0 end-1]
  incr removed
  estimate_parasitics -placement
}
utl::info FLW 908 [format "top registers at %.1f ps, partition registers at %.1f ps, %d delay buffers removed" \
  $top $target $removed]
if { $target - $top > 30.0 } {
  utl::warn FLW 910 "the top's registers are clocked [format %.1f [expr { $target - $top }]] ps before the partitions'"
}
