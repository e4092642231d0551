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
    utl::error FLW 915 "no partition instance matches the clock files $::env(PARTITION_CLOCK_FILES)"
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

# mean arrival at SS of each leaf buffer's registers
proc leaf_arrivals {} {
  set leaves {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [expr { [dict get $corners slow] * 1e12 }]
  }
  return [dict map {leaf values} $leaves { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
}

proc leaf_spread { leaves } {
  set means [dict values $leaves]
  return [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port registers lie in the south band at the far ends of the tree and
# are its latest leaves (65 ps after the mean at SS), so every leaf more than
# 25 ps ahead of the latest one gets a buffer in front of its registers, in
# up to four rounds. A leaf buffer is delayed at its input; a trunk buffer
# that also drives a few registers gets the buffer on those registers alone,
# so that its subtree keeps its time. The delay buffers below then take the
# mean back to the partitions'.
proc buffer_loads { net loads location } {
  set block [ord::get_db_block]
  set index [incr ::leaf_trims]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] leaf_trim_$index]
  set buffered [odb::dbNet_create $block leaf_trim_net_$index]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc trim_leaf { name } {
  set inst [[ord::get_db_block] findInst $name]
  set output [[$inst findITerm Y] getNet]
  set registers {}
  set others 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if { $load == $inst } {
      continue
    }
    if { [string match SDF* [[$load getMaster] getName]] } {
      lappend registers $iterm
      continue
    }
    # the tree's dummy loads drive nothing
    foreach pin [$load getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        incr others
      }
    }
  }
  if { $others == 0 } {
    buffer_loads [[$inst findITerm A] getNet] [list [$inst findITerm A]] [$inst getLocation]
  } else {
    buffer_loads $output $registers [$inst getLocation]
  }
}

set ::leaf_trims 0
set leaves [leaf_arrivals]
set spread [leaf_spread $leaves]
for { set round 0 } { $round < 4 } { incr round } {
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set early [dict keys [dict filter $leaves script {leaf mean} { expr { $mean < $latest - 25.0 } }]]
  if { [llength $early] == 0 } {
    break
  }
  foreach leaf $early {
    trim_leaf $leaf
  }
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
}
utl::info FLW 917 [format "clock leaves spread over %.1f ps, %.1f ps after %d trim buffers" \
  $spread [leaf_spread $leaves] $::leaf_trims]
global_connect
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
utl::info FLW 914 [format "top registers at %.1f ps, partition registers at %.1f ps, %d delay buffers removed" \
  $top $target $removed]
if { $target - $top > 30.0 } {
  utl::warn FLW 916 "the top's registers are clocked [format %.1f [expr { $target - $top }]] ps before the partitions'"
}
