global sram_clock_pins
foreach entry $sram_clock_pins {
  lassign $entry iterm register
  $iterm connect [$register getNet]
}

# clock pins of blocks
# A register leaf that also drives a block's clock pins (25 fF each on the
# register files) broke the clock slew limit at TT, so the block's pins get a
# buffer of their own beside the leaf buffer, on the same input net.
if { [env_var_exists_and_non_empty BLOCK_CLOCK_BUFFER] } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(BLOCK_CLOCK_BUFFER)]
  set leaves [dict create]
  foreach entry $sram_clock_pins {
    lassign $entry iterm register
    dict lappend leaves [[$register getNet] getName] $iterm
  }
  set split 0
  dict for {name block_pins} $leaves {
    set driver [[$block findNet $name] getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    incr split
    set buffer [odb::dbInst_create $block $master block_clock_buffer_$split]
    set buffered [odb::dbNet_create $block block_clock_net_$split]
    $buffered setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $block_pins {
      set box [$iterm getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr { $x / [llength $block_pins] }] [expr { $y / [llength $block_pins] }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 918 "[llength $block_pins] block clock pins moved from [[$driver getInst] getName] to [$buffer getName]"
  }
  if { $split == 0 && [llength $sram_clock_pins] > 0 } {
    utl::error FLW 923 "no block clock pin hangs on a buffered leaf"
  }
  global_connect
}

# clock entry
# The tree's root stands at the centre of its sinks, and the wire from the
# clock pin to it was left to the clock net repair, which buffered it with
# BUFx2 and BUFx3 (95 ps to the register tree's root in the tracker). A chain
# of strong buffers at most CLOCK_ENTRY_PITCH apart now carries it, the first
# beside the pin.
if { [env_var_exists_and_non_empty CLOCK_ENTRY_BUFFER] } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_ENTRY_BUFFER)]
  set pitch [expr { $::env(CLOCK_ENTRY_PITCH) * [$block getDbUnitsPerMicron] }]
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm eq "NULL" } {
        continue
      }
      set net [$bterm getNet]
      set sinks {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend sinks $iterm
        }
      }
      if { [llength $sinks] == 0 } {
        continue
      }
      set sink_x 0
      set sink_y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sink_x [expr { int($x) }]
        incr sink_y [expr { int($y) }]
      }
      set sink_x [expr { $sink_x / [llength $sinks] }]
      set sink_y [expr { $sink_y / [llength $sinks] }]
      set box [$bterm getBBox]
      set pin_x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
      set pin_y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
      set length [expr { abs($sink_x - $pin_x) + abs($sink_y - $pin_y) }]
      set count [expr { int(ceil(double($length) / $pitch)) }]
      if { $count < 1 } {
        continue
      }

      # along the pin's own axis first, then across
      set along_x [expr { [$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax] }]
      set step_x [expr { $sink_x > $pin_x ? 1 : -1 }]
      set step_y [expr { $sink_y > $pin_y ? 1 : -1 }]
      set run_x [expr { abs($sink_x - $pin_x) }]
      set run_y [expr { abs($sink_y - $pin_y) }]
      set input $net
      for { set index 0 } { $index < $count } { incr index } {
        set distance [expr { $index * $length / $count }]
        if { $along_x } {
          set x [expr { $pin_x + $step_x * min($distance, $run_x) }]
          set y [expr { $pin_y + $step_y * max(0, $distance - $run_x) }]
        } else {
          set y [expr { $pin_y + $step_y * min($distance, $run_y) }]
          set x [expr { $pin_x + $step_x * max(0, $distance - $run_y) }]
        }
        set name "clock_entry_[get_full_name $source]_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr { int($x) }] [expr { int($y) }]
        $buffer setPlacementStatus PLACED
        set input $output
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input
      }
      utl::info FLW 928 [format "clock entry of %s: %d buffers over %.1f um" [get_full_name $source] $count \
        [expr { $length / double([$block getDbUnitsPerMicron]) }]]
    }
  }
}

# clock wires beyond CLOCK_WIRE_LENGTH; with every gate copy inside its own
# cluster no gated leaf spans the partition, and repair at 30 um had put a
# BUFx3 into most tree nets, which the tree builder spaces 40 um apart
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
