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
