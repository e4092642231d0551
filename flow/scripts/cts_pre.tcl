# clock wires on M5, not the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

proc scan_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the clock pin that a register's clock comes from without a gate: its own,
# or the clock input of the gate in front of it; a macro must never join a
# gated leaf, since the gate would stop its reads
proc free_clock_pin { inst } {
  set pin [$inst findITerm CLK]
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] findITerm CLK]
    }
  }
  return $pin
}

# registers that write into a macro's inputs, directly or through one buffer or inverter
proc launching_registers { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      if { ![scan_flop $source] && [regexp {^(BUF|INV)} [[$source getMaster] getName]] } {
        set input [[$source findITerm A] getNet]
        foreach next [$input getITerms] {
          if { [$next isOutputSignal] } {
            set source [$next getInst]
          }
        }
      }
      if { [scan_flop $source] } {
        dict set found $source 1
      }
    }
  }
  return [dict keys $found]
}

# clock gates by location
# The registers behind one gate lie all over a partition, so the tree builder
# hung a tree of two or three levels below each gate and delayed every other
# branch to match it (21 delay buffers, about 100 ps of the bank's insertion).
# Each gate is cloned so that every copy drives one sink cluster and stands
# at the leaf level of the main tree.
proc split_sinks { sinks size span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && max($width, $height) <= $span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
            [split_sinks [lrange $sorted $half end] $size $span]]
}

if { [env_var_exists_and_non_empty CLOCK_GATE_CELL] } {
  set block [ord::get_db_block]
  set span [expr { int($::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]) }]
  set gates 0
  set clones 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [split_sinks $sinks $::env(CTS_CLUSTER_SIZE) $span]
    if { [llength $groups] < 2 } {
      continue
    }
    incr gates

    # the gate keeps the group nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set kept 0
    set index 0
    foreach group $groups {
      set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] }]
      set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
      if { $index == 0 || $distance < $nearest } {
        set nearest $distance
        set kept $index
      }
      lappend centres [list $x $y]
      incr index
    }

    set index 0
    foreach group $groups centre $centres {
      if { $index != $kept } {
        set name "[$gate getName]_[incr clones]"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType [$gated getSigType]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $clone setLocation {*}$centre
        $clone setPlacementStatus PLACED
      }
      incr index
    }
    unset centres
  }
  utl::info FLW 927 "$gates clock gates cloned into $clones more, one for each sink cluster"

  # every gate now drives one cluster, so it gets no tree of its own; this
  # OpenROAD's set_cts_config -skip_nets calls a command that does not exist,
  # so the nets are skipped through cts:: directly
  set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  foreach gate [$block getInsts] {
    if { [string match ICG* [[$gate getMaster] getName]] } {
      $gate swapMaster $master
      cts::set_skip_clock_nets [[$gate findITerm GCLK] getNet]
    }
  }

  # gates on a leaf
  cts::set_macro_clustering_size $::env(CLOCK_GATE_CLUSTER_SIZE)
  cts::set_macro_clustering_diameter $::env(CTS_CLUSTER_DIAMETER)
}

# the tree builder puts the kit's SRAMs on a tree of their own, clocked well
# apart from the registers: each SRAM clock pin leaves its net here and joins,
# once the tree is built, the free-running leaf of the nearest register that
# writes into it, so that its write data and address keep their hold margin;
# behind a gate that is the gate's own clock input, a little earlier than the
# writers
global sram_clock_pins
set sram_clock_pins {}
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [scan_flop $inst] } {
    lappend registers $inst
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  # a macro written straight from the partition's ports has no writer, and
  # takes the nearest register of any kind
  set writers [launching_registers $inst]
  if { [llength $writers] == 0 } {
    set writers $registers
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { ![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach register $writers {
      lassign [[$register findITerm CLK] getAvgXY] found sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $register
        set best $distance
      }
    }
    if { $nearest eq "" } {
      continue
    }
    lappend sram_clock_pins [list $iterm [free_clock_pin $nearest]]
    $iterm disconnect
  }
}
utl::info FLW 907 "[llength $sram_clock_pins] SRAM clock pins held out of the tree"

# clock trunk
# At the top the tree builder stood the root of the partition clock pins at
# their centre, 190 um east of the clock pin, so the west banks' clock ran out
# and back, and the top's registers sat on one tree across the whole die. The
# top builds its trunk itself instead: a chain of CLOCK_TRUNK_BUFFER along the
# clock pin's axis to a branch point, and from there one chain to every
# partition clock pin and one to each group of the top's registers, whose
# trees the tree builder builds. The branch point is the last cell that every
# level shares, so pessimism removal covers the whole trunk, and cts_post.tcl
# delays the branches so that the levels meet one mean arrival.

proc inside { box x y } {
  return [expr { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] }]
}

proc placeable { x y } {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [inside [$blockage getBBox] $x $y] } {
      return 0
    }
  }
  foreach row [$block getRows] {
    if { [inside [$row getBBox] $x $y] } {
      return 1
    }
  }
  return 0
}

# the nearest point on a row and outside every placement blockage, so that
# a buffer is timed where legalization will leave it; also used by cts_post.tcl
proc nearest_placeable { x y } {
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  for { set radius 0 } { $radius < 100 * $step } { incr radius $step } {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      set point [list [expr { int($x + $dx * $radius) }] [expr { int($y + $dy * $radius) }]]
      if { [placeable {*}$point] } {
        return $point
      }
    }
  }
  return [list [expr { int($x) }] [expr { int($y) }]]
}

proc clock_buffer { input x y name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[nearest_placeable $x $y]
  $buffer setPlacementStatus PLACED
  lappend ::clock_trunk_nets $output
  return $output
}

# a point on the L-shaped path between two points, along x first or along y first
proc along_path { from to along_x distance } {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set run_x [expr { abs($to_x - $from_x) }]
  set run_y [expr { abs($to_y - $from_y) }]
  set step_x [expr { $to_x >= $from_x ? 1 : -1 }]
  set step_y [expr { $to_y >= $from_y ? 1 : -1 }]
  if { $along_x } {
    return [list [expr { $from_x + $step_x * min($distance, $run_x) }] \
              [expr { $from_y + $step_y * max(0, $distance - $run_x) }]]
  }
  return [list [expr { $from_x + $step_x * max(0, $distance - $run_y) }] \
            [expr { $from_y + $step_y * min($distance, $run_y) }]]
}

proc distance { from to } {
  return [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
}

# a chain of buffers at most CLOCK_TRUNK_PITCH apart, the first at the
# start; with last, one stands at the end as well
proc clock_chain { input from to along_x name { last 0 } } {
  set pitch [expr { $::env(CLOCK_TRUNK_PITCH) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set length [distance $from $to]
  set count [expr { max(1, int(ceil(double($length) / $pitch))) }]
  set net $input
  for { set index 0 } { $index < $count + $last } { incr index } {
    set net [clock_buffer $net {*}[along_path $from $to $along_x [expr { $index * $length / $count }]] ${name}_$index]
  }
  return $net
}

# halves of the sinks' box until no part is wider than the span
proc split_region { sinks span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $low_x }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $low_y }]
  if { max($width, $height) <= $span } {
    return [list $sinks]
  }
  if { $width >= $height } {
    set axis 1
    set middle [expr { $low_x + $width / 2 }]
  } else {
    set axis 2
    set middle [expr { $low_y + $height / 2 }]
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if { [lindex $sink $axis] < $middle } {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  return [concat [split_region $low $span] [split_region $high $span]]
}

# mean of the early and late clock arrival at SS, in ps; also read by cts_post.tcl
proc slow_arrival { pin } {
  set pin [get_pins $pin]
  # the arrivals are searched up to the pin only when asked for
  get_property $pin arrival_max_rise
  get_property $pin arrival_min_rise
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrival $::trunk_clock slow] } {
    utl::error FLW 933 "no arrival of $::trunk_clock at [get_full_name $pin]"
  }
  return [expr { [dict get $arrival $::trunk_clock slow] * 1e12 }]
}

# The trunk and the partition branches for a branch point. The partition
# with the deepest tree must be clocked first, so its pin hangs on the branch
# point by a bare wire, which saves a stage of about 20 ps. The wire is held
# to CLOCK_BARE_WIRE: at 79 um the pin read 64.5 ps of clock slew at TT
# against 60 (top-cts-7). The branch point also drives a tap beside it for
# the branches to the top's registers, which keeps its load small.
proc build_trunk { point } {
  set ::clock_trunk_nets {}
  set ::branch_net [clock_chain $::trunk_net $::pin_point $point $::along_x clock_trunk 1]
  dict for {name iterm} $::partition_pins {
    $iterm disconnect
    if { $name eq $::deepest } {
      $iterm connect $::branch_net
    } else {
      lassign [$iterm getAvgXY] found x y
      $iterm connect [clock_chain $::branch_net $point [list $x $y] $::along_x clock_branch_$name]
    }
  }
  set ::tap_net [clock_buffer $::branch_net {*}$point clock_tap]
}

# the bare wire from the branch point to the deepest partition's pin
proc bare_wire { } {
  set driver [[$::branch_net getFirstOutput] getInst]
  lassign [[dict get $::partition_pins $::deepest] getAvgXY] found x y
  return [distance [$driver getLocation] [list $x $y]]
}

proc remove_trunk { } {
  dict for {name iterm} $::partition_pins {
    $iterm disconnect
    $iterm connect $::trunk_net
  }
  foreach net [lreverse $::clock_trunk_nets] {
    set driver [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# latest mean arrival of a partition's registers after the branch point
proc latest_partition { } {
  foreach net [concat $::trunk_net $::clock_trunk_nets] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  set origin [slow_arrival [[$::branch_net getFirstOutput] getName]]
  set latest ""
  dict for {name iterm} $::partition_pins {
    set arrival [expr { [slow_arrival [$iterm getName]] + [dict get $::partition_means $name] - $origin }]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

if { [env_var_exists_and_non_empty CLOCK_TRUNK_BUFFER] } {
  source /opt/signoff/sdc.tcl
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set means_by_master {}
  foreach file $::env(PARTITION_CLOCK_FILES) {
    set stream [open $file]
    dict set means_by_master [regsub {_slow\.clock$} [file tail $file] ""] [string trim [read $stream]]
    close $stream
  }

  # the clock whose pin drives the partitions
  set ::trunk_net ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm eq "NULL" } {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if { [dict exists $means_by_master [[[$iterm getInst] getMaster] getName]] } {
          set trunk_pin $bterm
          set ::trunk_net [$bterm getNet]
          set ::trunk_clock [get_full_name $clock]
        }
      }
    }
  }
  if { $::trunk_net eq "" } {
    utl::error FLW 929 "no clock pin drives a partition of $::env(PARTITION_CLOCK_FILES)"
  }

  # partition pins and the top's registers, which leave the clock net until their groups are made
  set ::partition_pins {}
  set ::partition_means {}
  set register_sinks {}
  foreach iterm [$::trunk_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [dict exists $means_by_master $master] } {
      dict set ::partition_pins [[$iterm getInst] getName] $iterm
      dict set ::partition_means [[$iterm getInst] getName] [dict get $means_by_master $master]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend register_sinks [list $iterm $x $y]
      $iterm disconnect
    }
  }
  set ::deepest ""
  dict for {name mean} $::partition_means {
    if { $::deepest eq "" || $mean > [dict get $::partition_means $::deepest] } {
      set ::deepest $name
    }
  }

  # branch point
  # It stands on the pin's axis where the latest partition's registers are
  # earliest, and is found by trial: trunk and branches are built for every
  # CLOCK_BRANCH_STEP from the deepest partition's pin to the farthest one,
  # and timed with estimated wires.
  set core [$block getCoreArea]
  set box [$trunk_pin getBBox]
  set ::pin_point [list [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }] \
                     [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]]
  set ::along_x [expr { [$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax] }]
  set axis [expr { $::along_x ? 0 : 1 }]
  set positions [lmap iterm [dict values $::partition_pins] { lindex [$iterm getAvgXY] [expr { $axis + 1 }] }]
  set first [lindex [[dict get $::partition_pins $::deepest] getAvgXY] [expr { $axis + 1 }]]
  set far [expr { [lindex $::pin_point $axis] < $first ? [tcl::mathfunc::max {*}$positions] : [tcl::mathfunc::min {*}$positions] }]
  set step [expr { ($far > $first ? 1 : -1) * int($::env(CLOCK_BRANCH_STEP) * $unit) }]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set branch_point ""
  for { set position $first } { ($far - $position) * $step >= 0 } { incr position $step } {
    set point [lreplace $::pin_point $axis $axis $position]
    build_trunk $point
    set wire [bare_wire]
    set latest [latest_partition]
    remove_trunk
    if { $wire > $::env(CLOCK_BARE_WIRE) * $unit } {
      continue
    }
    if { $branch_point eq "" || $latest < $earliest } {
      set branch_point $point
      set earliest $latest
    }
  }
  if { $branch_point eq "" } {
    utl::error FLW 934 "no branch point lies within CLOCK_BARE_WIRE of the clock pin of $::deepest"
  }
  build_trunk $branch_point
  set ::clock_trunk [dict create pin [$trunk_pin getName] clock $::trunk_clock \
    branch_point [[[$::branch_net getFirstOutput] getInst] getName] heads {} clock_pins {} groups {}]
  dict for {name iterm} $::partition_pins {
    dict set ::clock_trunk clock_pins $name [[$iterm getMTerm] getName]
    if { $name ne $::deepest } {
      dict set ::clock_trunk heads $name clock_branch_${name}_0
    }
  }

  # the top's registers in groups no wider than CLOCK_GROUP_SPAN, each on a
  # branch that ends at its centre; one tree over the whole die reached the
  # south band through a leaf 150 um long
  set span [expr { $::env(CLOCK_GROUP_SPAN) * $unit }]
  set register_nets {}
  set index 0
  foreach group [split_region $register_sinks $span] {
    set centre [list [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }] \
                  [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] }]]
    set net [clock_chain $::tap_net $branch_point $centre $::along_x clock_branch_top$index]
    lappend register_nets $net
    set pins {}
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm connect $net
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set ::clock_trunk heads top$index clock_branch_top${index}_0
    dict set ::clock_trunk groups top$index $pins
    incr index
  }
  foreach net $::clock_trunk_nets {
    if { $net ni $register_nets } {
      cts::set_skip_clock_nets $net
    }
  }
  lassign [[[$::branch_net getFirstOutput] getInst] getLocation] x y
  utl::info FLW 930 [format "clock trunk of %s: branch point at (%.1f, %.1f), latest partition's registers %.1f ps after it, %d partition branches, %d register groups" \
    [$trunk_pin getName] [expr { $x / double($unit) }] [expr { $y / double($unit) }] $earliest [dict size $::partition_pins] $index]
}
