# Clock levels on the routed wires
#
# The top's clock stage (cts_post.tcl) brings the levels' mean arrivals at
# their port registers within CLOCK_LEVEL_TOLERANCE of each other at SS on
# the placement estimate of the clock wires (3.5 ps on top-8). Routed and
# extracted, the east banks and the top's registers arrived 18 to 26 ps
# later than estimated, and the levels spread over 24.1 ps against the 5 ps
# of the budget (top-eco-15). So an ECO round measures the levels again on
# the extracted wires and chooses the masters of the buffers that clock one
# level alone once more, among CLOCK_PAD_BUFFERS (balance_clock_levels
# below). A master is not taken that takes the clock slew at a pin that the
# buffer drives over CLOCK_ECO_MAX_SLEW at SS, or makes it worse than before
# at a partition's clock pin, since the partition's own tree was timed for
# that edge.
#
# A level is a partition, whose mean is its clock pin's arrival plus the
# mean at its own port registers that its views record, or a set of the top's
# registers that exchange data with a partition and hang below the same
# pads. Arrivals are the mean of early and late at SS. The buffers that
# clock a partition alone are those above its pin up to the first net with
# more than one sink; those of a set of the top's registers are its pads.

source /opt/signoff/sdc.tcl

proc level_arrival { pin } {
  set pin [get_pins $pin]
  get_property $pin arrival_max_rise
  get_property $pin arrival_min_rise
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrival $::level_clock slow] } {
    utl::error FLW 960 "no arrival of $::level_clock at SS at [get_full_name $pin]"
  }
  return [expr { [dict get $arrival $::level_clock slow] * 1e12 }]
}

# the pads on the clock path to an instance pin, nearest the pin first
proc level_pads { iterm } {
  set pads {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $pads
    }
    set inst [$driver getInst]
    if { [string match clock_pad_* [$inst getName]] || [string match clock_eco_pad_* [$inst getName]] } {
      lappend pads $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return $pads
    }
    set net [$input getNet]
  }
  utl::error FLW 961 "no clock source within 100 cells of [[$iterm getInst] getName]"
}

# a level's mean, from one reference pin below all of its buffers
proc level_mean { level } {
  return [expr { [level_arrival [dict get $::levels $level ref]] + [dict get $::levels $level offset] }]
}

# the mean over all of a level's registers, which also sets its offset to
# the reference pin
proc level_full_mean { level } {
  set pins [dict get $::levels $level pins]
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [level_arrival $pin] }]
  }
  return [expr { $total / [llength $pins] + [dict get $::levels $level own] }]
}

proc level_calibrate { level } {
  set mean [level_full_mean $level]
  dict set ::levels $level offset [expr { $mean - [level_arrival [dict get $::levels $level ref]] }]
  return $mean
}

# the buffers above a partition's clock pin that clock nothing else
proc level_own_buffers { iterm } {
  set cells {}
  set net [$iterm getNet]
  while { [llength [lmap sink [$net getITerms] { expr { [$sink isInputSignal] ? $sink : [continue] } }]] == 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { ![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" } {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

# whether the clock slews at SS at the pins that a buffer drives stay in
# bounds: CLOCK_ECO_MAX_SLEW, and at a partition's clock pin no more than
# before the ECO, since the partition's own tree was timed for that edge
proc level_slew_ok { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max_rise]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      if { ![dict exists $::pin_slews $name] } {
        utl::error FLW 966 "no slew recorded before the ECO at $name"
      }
      if { $slew > [dict get $::pin_slews $name] + 0.05 } {
        return 0
      }
    } elseif { $slew > $::env(CLOCK_ECO_MAX_SLEW) } {
      return 0
    }
  }
  return 1
}

# the master of each buffer, in turn, that brings the level's mean nearest to
# a wanted one
proc level_fit { level wanted } {
  set db [ord::get_db]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set changed 0
    foreach cell [dict get $::levels $level cells] {
      set best [$cell getMaster]
      set best_error [expr { abs([level_mean $level] - $wanted) }]
      foreach name $::env(CLOCK_PAD_BUFFERS) {
        set master [$db findMaster $name]
        if { $master == [$cell getMaster] } {
          continue
        }
        $cell swapMaster $master
        set error [expr { abs([level_mean $level] - $wanted) }]
        if { $error < $best_error - 0.05 && [level_slew_ok $cell] } {
          set best $master
          set best_error $error
          incr changed
        }
      }
      if { [$cell getMaster] != $best } {
        $cell swapMaster $best
      }
    }
    if { !$changed } {
      break
    }
  }
  return [level_mean $level]
}

# The partition clock pins' slews of the routed database, before any ECO
# round, are the bound for every round: the first round records them, and
# later ones (ECO_SOURCE set) read them. A pad that the first round puts
# beside a pin sharpens its edge, and taking that sharper edge as the bound
# held the tracker 4 ps early in the next round on top-10.
proc level_routed_slews {} {
  set record $::env(RESULTS_DIR)/6_eco_pin_slews.txt
  if { [info exists ::level_routed_pin_slews] } {
  } elseif { [env_var_exists_and_non_empty ECO_SOURCE] } {
    if { ![file exists $record] } {
      utl::error FLW 980 "no record of the routed clock pin slews in $record"
    }
    set stream [open $record]
    set ::level_routed_pin_slews [string trim [read $stream]]
    close $stream
  } else {
    set ::level_routed_pin_slews $::pin_slews
    set stream [open $record w]
    puts $stream $::pin_slews
    close $stream
  }
  dict for {name slew} $::pin_slews {
    if { ![dict exists $::level_routed_pin_slews $name] } {
      utl::error FLW 981 "no routed slew recorded at $name in $record"
    }
  }
  set ::pin_slews $::level_routed_pin_slews
}

# the levels of the design and the buffers that clock each alone
proc clock_levels_find { block } {
  set ::level_clock clk
  if { [llength [get_clocks -quiet $::level_clock]] != 1 } {
    utl::error FLW 962 "no clock $::level_clock"
  }
  set means_by_master {}
  foreach file $::env(PARTITION_CLOCK_FILES) {
    set stream [open $file]
    dict set means_by_master [regsub {_slow\.clock$} [file tail $file] ""] [string trim [read $stream]]
    close $stream
  }

  # partitions, and the pins on their boundary
  set ::levels [dict create]
  set ::pin_slews [dict create]
  set inputs {}
  set outputs {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $means_by_master $master] } {
      continue
    }
    set name [$inst getName]
    lappend partitions $name
    set clock_pin [$inst findITerm clk]
    if { $clock_pin eq "NULL" } {
      utl::error FLW 963 "$name has no clk pin"
    }
    set pin [get_pins $name/clk]
    dict set ::pin_slews $name/clk [get_property $pin slew_max_rise]
    dict set ::levels $name [dict create pins $pin ref $pin own [dict get $means_by_master $master] \
      cells [level_own_buffers $clock_pin]]
    foreach iterm [$inst getITerms] {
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
  }
  if { [llength $partitions] == 0 } {
    utl::error FLW 964 "no partition of $::env(PARTITION_CLOCK_FILES) in the design"
  }
  level_routed_slews

  # the top's registers that exchange data with a partition, by their pads
  sta::worst_slack_cmd max
  set registers {}
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if { ![get_property $pin is_port] && [get_property $pin is_register_clock] } {
      dict set registers [get_full_name $pin] $pin
    }
  }
  foreach pin [get_fanout -from [get_pins $outputs] -endpoints_only -flat] {
    if { [get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D" } {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { [get_property $clock_pin is_register_clock] } {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set groups [dict create]
  dict for {name pin} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[$iterm getInst] getName] in $partitions } {
      continue
    }
    set pads [level_pads $iterm]
    dict lappend groups [lmap pad $pads { $pad getName }] $pin
  }
  set index 0
  set ::level_top_pins {}
  dict for {key pins} $groups {
    set pads [lmap name $key { $block findInst $name }]
    dict set ::levels top_[incr index] [dict create pins $pins ref [lindex $pins 0] own 0.0 cells $pads]
    lappend ::level_top_pins {*}$pins
  }
}

# the levels' means as the levels check takes them: each partition, and the
# top's registers together
proc clock_levels_means {} {
  set means {}
  dict for {level entry} $::levels {
    if { ![string match top_* $level] } {
      dict set means $level [level_full_mean $level]
    }
  }
  set total 0.0
  foreach pin $::level_top_pins {
    set total [expr { $total + [level_arrival $pin] }]
  }
  dict set means top [expr { $total / [llength $::level_top_pins] }]
  return $means
}

proc clock_levels_spread { means } {
  return [expr { [tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]] }]
}

proc clock_levels_text { means } {
  return [join [lmap {level mean} $means { format "%s %.1f" $level $mean }] ", "]
}

# The masters are chosen in two steps. First each level is brought to its
# fastest, the latest of these is the target, and each level in turn takes
# the masters that bring it nearest to the target, twice over. Then the
# buffers' masters are chosen one buffer at a time, each time the one that
# brings all levels nearest together (the spread plus 1% of the latest
# mean, so that of two equal spreads the earlier wins), until a sweep over
# all of them changes nothing, at most six sweeps. The second step is there
# because a level's buffers load the trunk that the others share: fitting
# one level at a time left a bank 4.5 ps past its target (top-eco-19). The
# first is there because the second alone, from levels 38.8 ps apart, stopped
# at 24.3 ps (top-10).
proc clock_levels_score {} {
  set quick {}
  dict for {level entry} $::levels {
    dict set quick $level [level_mean $level]
  }
  return [expr { [clock_levels_spread $quick] + 0.01 * [tcl::mathfunc::max {*}[dict values $quick]] }]
}

# the masters that a buffer may take: any of CLOCK_PAD_BUFFERS, or with
# 'flavors' only its own cell in another threshold voltage, which has the same
# footprint and pins, so that its wires stay as routed and extracted
proc clock_levels_candidates { cell kind } {
  if { $kind eq "any" } {
    return $::env(CLOCK_PAD_BUFFERS)
  }
  set name [[$cell getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base] } {
    return {}
  }
  set db [ord::get_db]
  return [lmap flavor {L R SL} {
    expr { [$db findMaster $base$flavor] ne "NULL" ? "$base$flavor" : [continue] } }]
}

# the joint choice: one buffer at a time, the master that brings all levels
# nearest together, until a sweep changes nothing, at most six sweeps; returns
# the number of sweeps
proc clock_levels_sweep { {kind any} {guard 0} } {
  set db [ord::get_db]
  set score [clock_levels_score]
  # with a guard, no swap takes the worst setup or hold slack below zero or
  # below where it stood, since no repair follows
  set setup_floor [expr { min(0.0, [sta::worst_slack -max]) }]
  set hold_floor [expr { min(0.0, [sta::worst_slack -min]) }]
  set cells [concat {*}[lmap {level entry} $::levels { dict get $entry cells }]]
  set sweeps 0
  for { set sweep 0 } { $sweep < 6 } { incr sweep } {
    incr sweeps
    set changed 0
    foreach cell $cells {
      set kept [$cell getMaster]
      set best $kept
      foreach name [clock_levels_candidates $cell $kind] {
        set master [$db findMaster $name]
        if { $master == $kept } {
          continue
        }
        $cell swapMaster $master
        if { [level_slew_ok $cell] } {
          set trial [clock_levels_score]
          if { $trial < $score - 0.01 && (!$guard
               || ([sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor)) } {
            set best $master
            set score $trial
          }
        }
      }
      $cell swapMaster $best
      if { $best != $kept } {
        incr changed
      }
    }
    if { !$changed } {
      break
    }
  }
  return $sweeps
}

# A pad of a level's own in front of its partition clock pin, or in front
# of the pad nearest to a group of the top's registers, beside that pin, for
# a level that the masters of its own buffers cannot bring late enough. The
# clock stage balances the levels on wires estimated along straight lines;
# routed, the branch wires to the east banks ran round the centre channel
# (clock_branch_u_bank3_0_net: 131 um of wire for 70 um between its buffers,
# 39 ps against 11 ps estimated on top-10), which made u_bank3 no earlier
# than 404.2 ps while the tracker, clocked by one pad, could be no later than
# about 390 ps.
proc level_add_pad { block level } {
  set inst [$block findInst $level]
  if { $inst ne "NULL" } {
    set sink [$inst findITerm clk]
  } else {
    set sink [[lindex [dict get $::levels $level cells] 0] findITerm A]
  }
  set net [$sink getNet]
  # names go on from an earlier round's
  while { [$block findInst clock_eco_pad_[incr ::level_eco_pads]] ne "NULL" } {
  }
  set index $::level_eco_pads
  set master [[ord::get_db] findMaster [lindex $::env(CLOCK_PAD_BUFFERS) 0]]
  set pad [odb::dbInst_create $block $master clock_eco_pad_$index]
  set padded [odb::dbNet_create $block clock_eco_pad_net_$index]
  $padded setSigType CLOCK
  $sink disconnect
  $sink connect $padded
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  set box [$sink getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  dict set ::levels $level cells [linsert [dict get $::levels $level cells] 0 $pad]
  return $pad
}

# A round first tries the buffers' other threshold voltages alone, which
# reroute nothing, so that what it measures is what extraction will read.
# Only where they leave the levels more than CLOCK_ECO_SPREAD less 1 ps
# apart are the masters chosen afresh and pads added, which reroutes their
# nets: on top-10 that round estimated 1.5 ps and extraction read 19.2 ps,
# since the rerouted branch wires ran round the channels again.
proc balance_clock_levels { block {parasitics ""} } {
  clock_levels_find $block
  set before [clock_levels_means]
  foreach level [dict keys $::levels] {
    level_calibrate $level
  }
  set masters [dict create]
  dict for {level entry} $::levels {
    foreach cell [dict get $entry cells] {
      dict set masters $cell [$cell getMaster]
    }
  }
  set sweeps [clock_levels_sweep flavors]
  set fine [clock_levels_means]
  if { [clock_levels_spread $fine] <= $::env(CLOCK_ECO_SPREAD) - 1.0 } {
    utl::info FLW 977 [format "clock levels within %.1f ps at SS on the routed wires (%.1f ps before) by threshold voltages alone, after %d sweeps: %s; before: %s; buffers: %s" \
      [clock_levels_spread $fine] [clock_levels_spread $before] $sweeps \
      [clock_levels_text $fine] [clock_levels_text $before] [clock_levels_buffers]]
    return
  }
  dict for {cell master} $masters {
    $cell swapMaster $master
  }
  set fastest {}
  foreach level [dict keys $::levels] {
    dict set fastest $level [level_fit $level 0.0]
  }
  set target [tcl::mathfunc::max {*}[dict values $fastest]]
  for { set pass 0 } { $pass < 2 } { incr pass } {
    foreach level [dict keys $::levels] {
      level_fit $level $target
    }
  }
  set coarse [clock_levels_means]
  set sweeps [clock_levels_sweep]
  # levels still early by more than half of CLOCK_ECO_SPREAD get a pad of
  # their own, are fitted to the target, and the joint choice runs again
  set ::level_eco_pads 0
  set padded {}
  set quick {}
  dict for {level entry} $::levels {
    dict set quick $level [level_mean $level]
  }
  set latest [tcl::mathfunc::max {*}[dict values $quick]]
  if { [clock_levels_spread $quick] > $::env(CLOCK_ECO_SPREAD) && $parasitics ne "" } {
    dict for {level mean} $quick {
      if { $latest - $mean > $::env(CLOCK_ECO_SPREAD) / 2.0 } {
        level_add_pad $block $level
        lappend padded $level
      }
    }
  }
  if { [llength $padded] > 0 } {
    # the new nets get estimated wires, every other net its extracted ones
    estimate_parasitics -placement
    read_spef $parasitics
    foreach level $padded {
      level_fit $level $latest
    }
    incr sweeps [clock_levels_sweep]
    utl::info FLW 978 [format "clock levels: pads added in front of %s" [join $padded ", "]]
  }
  set after [clock_levels_means]
  utl::info FLW 965 [format "clock levels within %.1f ps at SS on the routed wires (%.1f ps before, %.1f ps after fitting each level to %.1f ps), after %d sweeps: %s; before: %s; buffers: %s" \
    [clock_levels_spread $after] [clock_levels_spread $before] [clock_levels_spread $coarse] $target $sweeps \
    [clock_levels_text $after] [clock_levels_text $before] [clock_levels_buffers]]
}

proc clock_levels_buffers {} {
  return [join [lmap {level entry} $::levels {
    format "%s %s" $level [join [lmap cell [dict get $entry cells] {
      format "%s %s" [$cell getName] [[$cell getMaster] getName] }] " "] }] ", "]
}

# After the round's routing and extraction: the threshold voltages of the
# same buffers chosen once more on the new wires, which they leave as they
# are. The swaps go to a file, since the database is written before
# extraction (eco.tcl) and a later step applies them to it
# (eco_flavors.py).
proc fine_clock_levels { block file } {
  clock_levels_find $block
  set before [clock_levels_means]
  foreach level [dict keys $::levels] {
    level_calibrate $level
  }
  set masters [dict create]
  dict for {level entry} $::levels {
    foreach cell [dict get $entry cells] {
      dict set masters $cell [[$cell getMaster] getName]
    }
  }
  set sweeps [clock_levels_sweep flavors 1]
  set stream [open $file w]
  set swaps 0
  dict for {cell master} $masters {
    if { [[$cell getMaster] getName] ne $master } {
      puts $stream "[$cell getName] [[$cell getMaster] getName]"
      incr swaps
    }
  }
  close $stream
  set after [clock_levels_means]
  utl::info FLW 979 [format "clock levels within %.1f ps at SS on the extracted wires (%.1f ps before) after %d threshold voltage swaps in %d sweeps: %s" \
    [clock_levels_spread $after] [clock_levels_spread $before] $swaps $sweeps [clock_levels_text $after]]
}
