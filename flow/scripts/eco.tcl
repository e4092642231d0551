source $::env(SCRIPTS_DIR)/load.tcl
# a later round starts from the last round's database and extracted wires
set source [expr { [env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "5_route" }]
load_design $source.odb $source.sdc

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# pin shapes of every signal net, to find the nets that must be routed again
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend shapes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $shapes]
  }
  return $pins
}

set block [ord::get_db_block]
set pins_before [net_pins $block]
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# router violations that the routed database already had
set report [open $::env(REPORTS_DIR)/${source}_drc.rpt]
set violations_before [regexp -all -line {^violation type} [read $report]]
close $report

# fillers come out first, because a later round's fillers are tied to the
# supplies, and removing them after the estimate leaves it stale (EST-0104)
remove_fillers

# parasitics of the routed wires
# the placement estimate comes first, so that the nets which repair rebuilds
# get an estimate of their own instead of no wire at all
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$source.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# buffers are not removed on the routed database: removing one on bank-route-3
# needed the global route of the merged net, which the resizer could not
# rebuild (RSZ-0074), and it would tear up routed wires anyway
set ::env(SKIP_BUFFER_REMOVAL) 1
global_route -start_incremental

# the levels' clock arrivals balanced again on the routed wires
# (clock_levels.tcl)
if { [env_var_exists_and_non_empty CLOCK_ECO_MAX_SLEW] } {
  source [file join [file dirname [info script]] clock_levels.tcl]
  balance_clock_levels $block $::env(RESULTS_DIR)/$source.spef
  # the masters swapped under the estimate leave it stale (EST-0104 in the
  # repair below), so the wires are estimated and read again
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$source.spef
}

# nets over the slew limit on the routed wires get buffers along the
# channels before repair puts its own along their Steiner trees
# (channel_buffers.tcl)
if { [env_var_exists_and_non_empty ECO_CHANNEL_WIRE] } {
  source [file join [file dirname [info script]] channel_buffers.tcl]
  channel_buffer_nets $block $::env(ECO_CHANNEL_WIRE) $::env(ECO_CHANNEL_BUFFER)
}
repair_design_helper

# long wires
# repair_design spaces its wire buffers by the average wire resistance, and a
# 154 um net of the top that it left whole was routed through the channels at
# 58 ohm/um and reached 544 ps, so a level can cap the length of its wires
if { [env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH] } {
  set wire_args [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
  append_env_var wire_args SLEW_MARGIN -slew_margin 1
  repair_design {*}$wire_args
}
repair_timing_helper

# drivers still over the slew limit
# repair_design buffers from its own wire estimate, and left nine routed pins
# of the top over the limit, so the buffer and inverter drivers of the pins
# still over are sized up to the strongest of their kind
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)" $line] && [regexp {^(\S+)/([^/\s]+)\s} $line -> inst pin] } {
      lappend pins [list [regsub -all {([][])} $inst {\\\1}] $pin]
    }
  }
  return $pins
}

set upsized 0
foreach violator [slew_violators] {
  lassign $violator inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 921 "slew violator $inst_name/$pin_name is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if { [$iterm isOutputSignal] } {
    set driver $inst
  } else {
    set output [[$iterm getNet] getFirstOutput]
    if { $output eq "NULL" } {
      continue
    }
    set driver [$output getInst]
  }
  if { ![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind vt] } {
    continue
  }
  set strongest [expr { $kind eq "BUF" ? "BUFx16f_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt" }]
  if { [[$driver getMaster] getName] ne $strongest } {
    $driver swapMaster [[ord::get_db] findMaster $strongest]
    incr upsized
  }
}
utl::info FLW 922 "$upsized drivers of nets over the slew limit sized up"

source [file join [file dirname [info script]] vt_limit.tcl]

# clock buffers of blocks
# The clock tree puts a block's clock buffer at the block's pins, which left
# it at the end of a row beside the halo, where the rails are fed from one
# side, and it dropped 3.6 mV (0.52%) on VDD there. It moves beside the
# nearest leaf buffer on its own input net.
foreach inst [$block getInsts] {
  if { ![string match block_clock_buffer_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach load [[[$inst findITerm A] getNet] getITerms] {
    set other [$load getInst]
    if { $other == $inst || ![$load isInputSignal] || ![string match BUF* [[$other getMaster] getName]] } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $other
      set best $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 925 "[$inst getName] has no leaf buffer on its input net"
  }
  lassign [$nearest getLocation] other_x other_y
  $inst setLocation [expr { $other_x + [[$nearest getMaster] getWidth] }] $other_y
  utl::info FLW 924 "[$inst getName] moved beside [$nearest getName], [expr { $best / 1000.0 }] um away"
}

# cells that a level mirrors in place, each with its reason in the level's
# settings
source [file join [file dirname [info script]] cut_spacing.tcl]
# names are split on white space, since instance names hold backslashes
# a later round starts from the mirrored cells, so only the first mirrors them
set mirror_cells [expr { $source eq "5_route" ? [env_var_or_empty ECO_MIRROR_CELLS] : "" }]
# and the cells that an earlier try of this round left without an access point
# (make's eco target)
set found_file $::env(RESULTS_DIR)/6_eco_mirror.txt
if { [file exists $found_file] } {
  set found [open $found_file]
  append mirror_cells " " [read $found]
  close $found
}
foreach name [regexp -all -inline {\S+} $mirror_cells] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![flip_cell $inst] } {
    utl::error FLW 945 "$name cannot be mirrored"
  }
  utl::info FLW 946 "$name mirrored to [$inst getOrient]"
}

# registers on a branch of the clock tree
# The tree builder hangs a few registers straight on a branch buffer beside
# its leaf buffers. On tracker-eco-11 one of them, 20 um from its BUFx16f,
# reached 61.8 ps of clock slew at TT against 60 ps, so each register on a
# branch net moves to the nearest leaf buffer of the same tree, and repair
# then sees its later clock.
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict lappend leaves $tree [$iterm getInst]
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![regexp {^clknet_\d+_\d+_\d+_(.+)$} [$net getName] -> tree] || ![dict exists $leaves $tree] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]
         || [$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set best ""
    foreach leaf [dict get $leaves $tree] {
      set leaf_box [$leaf getBBox]
      set distance [expr { abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin]) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    utl::info FLW 947 "[$inst getName] moved from [$net getName] to [$leaf_net getName], [expr { $best_distance / 1000.0 }] um away"
  }
}

# legalize new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [dict get $locations $name] eq [$inst getLocation] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A level can keep new and resized cells a few sites from untouched ones. An
# added cell beside a scan flop of tracker-eco-5 left the flop's D pin without
# an access point (DRT-1231) in the middle of routing.
set padding [env_var_or_empty ECO_CELL_PADDING]
set padded {}
if { $padding ne "" } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      dpl::set_padding_inst $inst $padding $padding
      lappend padded $inst
    }
  }
}
# Repair puts its buffers along each net's Steiner tree, which crosses the
# partitions at the top, and the legalizer's default window of 27 um could
# not reach a row from inside a bank (DPL-0036), so a level can widen it.
set place_args {}
append_env_var place_args ECO_MAX_DISPLACEMENT -max_displacement 1
detailed_placement {*}$place_args
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set pins_after [net_pins $block]
set changed 0
dict for {name shapes} $pins_after {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $shapes } {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
    lappend moved $inst
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
    lappend moved $inst
  } elseif { [dict get $locations $name] ne [$inst getLocation] } {
    lappend moved $inst
  }
}

# The router found no access point on an untouched flop's scan pin beside new
# cells (DRT-1231) once it ripped up that pin's old wire, so the nets of every
# cell that abuts a new, resized or moved cell are routed again too.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach 500
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max other
    if { $x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr neighbours
      }
    }
  }
}
utl::info FLW 910 "ECO: $added cells added, $resized resized, $changed nets to route again, $neighbours more beside them"

# route
# a level whose global route kept its overflow keeps it here too
set congestion [lsearch -inline [env_var_or_empty GLOBAL_ROUTE_ARGS] -allow_congestion]
global_route -end_incremental {*}$congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# Routing every signal net again after a pin without access point stopped
# the router left 418 violations for 55 iterations on tracker-eco-5, so the
# stage stops instead, and the level names the cell in ECO_MIRROR_CELLS.
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args } message] } {
  if { [string match *DRT-1231* $message] } {
    utl::error FLW 919 "a pin without access point stopped the router (DRT-1231 above)"
  }
  error $message
}

# router cuts beside a cell's own cuts
route_round_close_cuts $block [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args]

# the level's own routed database is the bar, so a level that was routed
# clean must stay clean
set violations [detailed_route_num_drvs]
utl::info FLW 911 "ECO: $violations router violations, $violations_before before"
if { $violations > $violations_before } {
  utl::error FLW 912 "the ECO left $violations router violations, the routed database had $violations_before"
}
if { ![design_is_routed] } {
  utl::error FLW 913 "the ECO left unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc

# extraction rewrites the wires in a form that the router reads as
# violations, so it runs only once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_spef $::env(OBJECTS_DIR)/6_eco.spef
# the threshold voltages of the levels' own clock buffers chosen again on
# the new wires, ahead of every figure below (clock_levels.tcl)
if { [env_var_exists_and_non_empty CLOCK_ECO_MAX_SLEW] } {
  fine_clock_levels $block $::env(RESULTS_DIR)/6_eco.flavors
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# what is still open on the extracted wires
# repair times the nets that it builds on their placement estimate, which
# left a 236 um scan output wire of top-eco-6 at -19 ps and over the slew
# limit, so the stage runs again from here while anything is open
set open_items {}
if { [sta::worst_slack -max] < 0 } {
  lappend open_items "setup [sta::worst_slack -max]"
}
if { [sta::worst_slack -min] < 0 } {
  lappend open_items "hold [sta::worst_slack -min]"
}
if { [sta::max_slew_violation_count] > 0 } {
  lappend open_items "slew [sta::max_slew_violation_count]"
}
if { [sta::max_capacitance_violation_count] > 0 } {
  lappend open_items "capacitance [sta::max_capacitance_violation_count]"
}
# the levels' clock arrivals, as the levels check measures them
if { [env_var_exists_and_non_empty CLOCK_ECO_MAX_SLEW] } {
  clock_levels_find [ord::get_db_block]
  set means [clock_levels_means]
  utl::info FLW 970 [format "clock levels within %.1f ps at SS on the extracted wires: %s" \
    [clock_levels_spread $means] [clock_levels_text $means]]
  if { [clock_levels_spread $means] > $::env(CLOCK_ECO_SPREAD) } {
    lappend open_items [format "clock levels %.1f ps" [clock_levels_spread $means]]
  }
}
set open_file [open $::env(RESULTS_DIR)/6_eco.open w]
foreach item $open_items {
  puts $open_file $item
}
close $open_file
utl::info FLW 926 "ECO: open after extraction: [expr { [llength $open_items] ? [join $open_items {, }] : {nothing} }]"
