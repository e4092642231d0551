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
      # the top's trunk already starts beside its pin
      if { [info exists ::clock_trunk] && [dict get $::clock_trunk pin] eq [$bterm getName] } {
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

# branch delays of the top's trunk
# Every level's port registers must reach one mean arrival at SS, a
# partition's being its clock pin plus the mean that its views record, and a
# group of the top's registers counting by those that exchange data with a
# partition, or by all where none does. The latest level sets the target, and
# every other branch gets pads behind its first buffer until its level lies
# within CLOCK_LEVEL_TOLERANCE of the target. Levels count from the branch
# point's output. slow_arrival and nearest_placeable are in cts_pre.tcl.

# clock pins of the top's registers that launch into a partition or capture from one
proc boundary_registers { partitions } {
  set found {}
  foreach name $partitions {
    set inputs {}
    set outputs {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend inputs $name/[[$iterm getMTerm] getName]
      } elseif { [$iterm isOutputSignal] } {
        lappend outputs $name/[[$iterm getMTerm] getName]
      }
    }
    set pins [get_fanin -to [get_pins $inputs] -startpoints_only -flat]
    foreach pin [get_fanout -from [get_pins $outputs] -endpoints_only -flat] {
      if { ![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D" } {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin]]
      }
    }
    foreach pin $pins {
      if { ![get_property $pin is_port] && [get_property $pin is_register_clock]
           && [get_full_name [get_cells -of_objects $pin]] ni $partitions } {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $found]
}

proc level_mean { level } {
  set origin [slow_arrival [dict get $::clock_trunk branch_point]/Y]
  if { [dict exists $::partition_means $level] } {
    set pin $level/[dict get $::clock_trunk clock_pins $level]
    return [expr { [slow_arrival $pin] + [dict get $::partition_means $level] - $origin }]
  }
  set pins [dict get $::level_pins $level]
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [slow_arrival $pin] }]
  }
  return [expr { $total / [llength $pins] - $origin }]
}

# A level's mean read from one reference pin below all of its pads: a
# partition's clock pin, or the input that a group's tree starts from, whose
# offset to the group's mean is measured again whenever pads are added.
proc quick_mean { level } {
  set origin [slow_arrival [dict get $::clock_trunk branch_point]/Y]
  return [expr { [slow_arrival [dict get $::references $level]] + [dict get $::offsets $level] - $origin }]
}

proc calibrate { level } {
  set origin [slow_arrival [dict get $::clock_trunk branch_point]/Y]
  set reference [expr { [slow_arrival [dict get $::references $level]] - $origin }]
  dict set ::offsets $level [expr { [level_mean $level] - $reference }]
}

# only the wires around a changed buffer; estimating the whole die took 1.5 s a change
proc estimate_around { inst } {
  foreach pin {A Y} {
    est::estimate_parasitic_net [get_nets [[[$inst findITerm $pin] getNet] getName]]
  }
}

proc first_sink { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# a pad in front of a sink, beside it, so that the branch's first buffer
# keeps driving its wire and the pad drives only the next cell
proc insert_pad { sink master } {
  set block [ord::get_db_block]
  set net [$sink getNet]
  set index [incr ::clock_pads]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_$index]
  set padded [odb::dbNet_create $block clock_pad_${index}_net]
  $padded setSigType CLOCK
  $sink disconnect
  $sink connect $padded
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  lassign [$sink getAvgXY] found x y
  $pad setLocation {*}[nearest_placeable $x $y]
  $pad setPlacementStatus PLACED
  estimate_around $pad
  return $pad
}

proc remove_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the four pads whose delays lie nearest to a wanted one, nearest first
proc near_pads { wanted } {
  set distances [lmap {master delay} $::pad_delays { list $master [expr { abs($delay - $wanted) }] }]
  return [lmap entry [lrange [lsort -real -index 1 $distances] 0 3] { lindex $entry 0 }]
}

# the master among some that brings a level nearest to the target, by trial
proc best_master { inst masters level } {
  set best [list [$inst getMaster] [expr { $::target - [quick_mean $level] }]]
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_around $inst
    set error [expr { $::target - [quick_mean $level] }]
    if { abs($error) < abs([lindex $best 1]) } {
      set best [list [$inst getMaster] $error]
    }
  }
  $inst swapMaster [lindex $best 0]
  estimate_around $inst
  return [lindex $best 1]
}

if { [info exists ::clock_trunk] } {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_LEVEL_TOLERANCE)

  # The tree builder delays every group's tree to the latest group, the one
  # farthest from the branch point, and the leaf trims of cts_balance.tcl
  # then pulled every leaf up to the latest one. Both are left out, since the
  # pads below set each group on its own.
  set removed 0
  foreach inst [$block getInsts] {
    if { [regexp "(^|/)delaybuf_\\d+_$::trunk_clock\$" [$inst getName]] } {
      remove_buffer $inst
      incr removed
    }
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # get_fanin crashes on a timing graph that has not been searched
  sta::worst_slack_cmd max
  set boundary [boundary_registers [dict keys $::partition_means]]
  set ::level_pins [dict create top $boundary]
  set exchange [dict create]
  foreach pin $boundary {
    dict set exchange $pin 1
  }
  dict for {group pins} [dict get $::clock_trunk groups] {
    set exchanging [lmap pin $pins { expr { [dict exists $exchange $pin] ? $pin : [continue] } }]
    dict set ::level_pins $group [expr { [llength $exchanging] > 0 ? $exchanging : $pins }]
  }

  # pad delays in place, 17 to 40 ps at SS in steps of at most 3 ps, on a pad
  # behind the first buffer of a branch to the top's registers
  set ::clock_pads 0
  set pad [insert_pad [first_sink [$block findInst [dict get $::clock_trunk heads top0]]] [lindex $::env(CLOCK_PAD_BUFFERS) 0]]
  foreach master $::env(CLOCK_PAD_BUFFERS) {
    $pad swapMaster [[ord::get_db] findMaster $master]
    estimate_around $pad
    dict set ::pad_delays $master [expr { [slow_arrival [$pad getName]/Y] - [slow_arrival [$pad getName]/A] }]
  }
  set sink [first_sink $pad]
  remove_buffer $pad
  est::estimate_parasitic_net [get_nets [[$sink getNet] getName]]
  set ::clock_pads 0
  set shortest [tcl::mathfunc::min {*}[dict values $::pad_delays]]
  set longest [tcl::mathfunc::max {*}[dict values $::pad_delays]]
  set middle [expr { ($shortest + $longest) / 2 }]

  # pads go in front of whatever a branch's first buffer drives, or of the
  # partition pin that hangs on the branch point
  set starts {}
  set ::references {}
  set ::offsets {}
  dict for {level pin} [dict get $::clock_trunk clock_pins] {
    if { [dict exists $::clock_trunk heads $level] } {
      dict set starts $level [first_sink [$block findInst [dict get $::clock_trunk heads $level]]]
    } else {
      dict set starts $level [[$block findInst $level] findITerm $pin]
    }
    dict set ::references $level $level/$pin
    dict set ::offsets $level [dict get $::partition_means $level]
  }
  foreach group [dict keys [dict get $::clock_trunk groups]] {
    set sink [first_sink [$block findInst [dict get $::clock_trunk heads $group]]]
    dict set starts $group $sink
    dict set ::references $group [$sink getName]
    calibrate $group
  }
  set before {}
  foreach level [dict keys $starts] {
    dict set before $level [quick_mean $level]
  }
  set ::target [tcl::mathfunc::max {*}[dict values $before]]
  dict set before top [level_mean top]

  dict for {level sink} $starts {
    set pads {}
    set error [expr { $::target - [quick_mean $level] }]
    for { set round 0 } { $round < 12 && abs($error) > $tolerance } { incr round } {
      set movable ""
      foreach pad [lreverse $pads] {
        set wanted [expr { [dict get $::pad_delays [[$pad getMaster] getName]] + $error }]
        if { $wanted >= $shortest - $tolerance && $wanted <= $longest + $tolerance } {
          set movable $pad
          break
        }
      }
      if { $error >= $shortest - $tolerance || ($movable eq "" && $error > 0 && [llength $pads] > 0) } {
        # Pads are aimed at the middle of their range, so that the last step
        # can go either way. Pads in a chain see sharper edges than the one
        # measured, so the chain is measured again after each step.
        set count [expr { max(1, round($error / $middle)) }]
        for { set index 0 } { $index < $count } { incr index } {
          set pad [insert_pad $sink [lindex [near_pads [expr { max($shortest, $error / $count) }]] 0]]
          set sink [$pad findITerm A]
          lappend pads $pad
        }
        if { ![dict exists $::partition_means $level] } {
          calibrate $level
        }
        set error [expr { $::target - [quick_mean $level] }]
      } elseif { $movable ne "" } {
        set error [best_master $movable [near_pads $wanted] $level]
      } else {
        break
      }
    }
    # short of less than one pad: a slower first buffer
    if { abs($error) > $tolerance && [llength $pads] == 0 && [dict exists $::clock_trunk heads $level] } {
      best_master [$block findInst [dict get $::clock_trunk heads $level]] $::env(CLOCK_PAD_BUFFERS) $level
    }
  }
  global_connect

  set after {}
  foreach level [dict keys $before] {
    dict set after $level [level_mean $level]
  }
  set spread [expr { [tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]] }]
  set origin [slow_arrival [dict get $::clock_trunk branch_point]/Y]
  utl::info FLW 931 [format "clock levels within %.1f ps at SS, %.1f ps after the branch point at %.1f ps, after %d pads and %d of the tree builder's delay buffers removed: %s" \
    $spread $::target $origin $::clock_pads $removed [join [lmap {level mean} $after {
      format "%s %.1f (%.1f)" $level $mean [dict get $before $level] }] ", "]]
  if { $spread > 2 * $tolerance } {
    utl::warn FLW 932 [format "clock levels spread over %.1f ps, more than twice CLOCK_LEVEL_TOLERANCE" $spread]
  }
} elseif { [info exists ::env(PARTITION_CLOCK_FILES)] } {
  source [file join [file dirname [info script]] cts_balance.tcl]
}

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { $::env(CTS_SNAPSHOTS) } {
  save_progress 4_1_pre_repair
}
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] vt_limit.tcl]
check_placement -verbose
