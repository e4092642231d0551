proc die_box { } {
  set die [[ord::get_db_block] getDieArea]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
  }]
}

# signal ports whose names match any pattern, in bus order
proc ports { patterns { except {} } } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set keep 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set keep 1
      }
    }
    foreach pattern $except {
      if { [string match $pattern $name] } {
        set keep 0
      }
    }
    if { $keep } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# tracks of a layer across the direction of an edge, in microns
proc tracks { layer_name edge } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $edge in {south north} } {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set result {}
  foreach coordinate $coordinates {
    lappend result [ord::dbu_to_microns $coordinate]
  }
  return $result
}

# spread pins evenly over [from, to] um along an edge, west to east or south to north
proc place_edge { edge layer names from to } {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set pin_length 0.432
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set width [ord::dbu_to_microns $width]
  set grid [tracks $layer $edge]
  set step [expr { ($to - $from) / $count }]
  set index 0
  set last -1
  foreach name $names {
    set want [expr { $from + ($index + 0.5) * $step }]
    set track [lsearch -bisect -real $grid $want]
    if { $track <= $last } {
      set track [expr { $last + 1 }]
    }
    set last $track
    set position [lindex $grid $track]
    switch $edge {
      south { set location [list $position $die_y0]; set size [list $width $pin_length] }
      north { set location [list $position $die_y1]; set size [list $width $pin_length] }
      west { set location [list $die_x0 $position]; set size [list $pin_length $width] }
      east { set location [list $die_x1 $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# groups side by side along one edge, each in proportion to its pin count
proc place_groups { edge layer groups from to { gap 2.16 } } {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set usable [expr { $to - $from - $gap * ([llength $groups] - 1) }]
  set start $from
  foreach group $groups {
    set span [expr { $usable * [llength $group] / double($total) }]
    place_edge $edge $layer $group $start [expr { $start + $span }]
    set start [expr { $start + $span + $gap }]
  }
}

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set scan_ports {scan_enable scan_in* scan_out*}

switch $::env(DESIGN_NAME) {
  iotlb_bank {
    # every pin faces the tracker or the junction, beside the logic band
    # above the SRAMs, which stand on the core's south edge
    set sram_height 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set sram_height [expr { max($sram_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]]) }]
      }
    }
    set band_y0 [expr { [ord::dbu_to_microns [[$block getCoreArea] yMin]] + $sram_height }]
    set groups [list \
      [ports $scan_ports] \
      [ports {clk rst_n}] \
      [ports {walk_* fill_*}] \
      [ports {lookup_*}] \
      [ports {result_* write_hold}]]
    place_groups east M4 $groups $band_y0 [expr { $die_y1 - 2.16 }]
  }
  prefetch_tracker {
    set margin 4.32
    set south [list \
      [ports {commit_*}] \
      [ports {fabric_*}] \
      [ports {snoop_*} {snoop_response_*}] \
      [ports {snoop_response_*}] \
      [ports {grant_*}]]
    place_groups south M5 $south [expr { $die_x0 + $margin }] [expr { $die_x1 - $margin }]

    set west [list \
      [ports {alloc_* replay_hold}] \
      [ports {result0_*}] \
      [ports {clk rst_n}] \
      [ports $scan_ports]]
    place_groups west M4 $west [expr { $die_y0 + $margin }] [expr { $die_y1 - $margin }]

    place_groups east M4 [list [ports {result1_*}]] \
      [expr { $die_y0 + $margin }] [expr { $die_y1 - $margin }]

    set north [list \
      [ports {result2_*}] \
      [ports {done_* prefetch_stop}] \
      [ports {result3_*}]]
    place_groups north M5 $north [expr { $die_x0 + $margin }] [expr { $die_x1 - $margin }]
  }
  caladesi_iopt {
    # the mesh stop's order, west to east
    set south [list \
      [ports {request_*}] \
      [ports {commit_*}] \
      [ports {fabric_*}] \
      [ports {snoop_*} {snoop_response_*}] \
      [ports {snoop_response_*}] \
      [ports {grant_*}] \
      [ports {walk_*}] \
      [ports {fill_*}]]
    place_groups south M5 $south [expr { $die_x0 + 2.16 }] [expr { $die_x1 - 2.16 }]

    # west pins sit in the south band and in the channel between the west banks,
    # since the banks block M4 everywhere else on that edge; the north row
    # stands one grid step low, as the macro placement puts it
    set bank_height [ord::dbu_to_microns [[[$block findInst u_bank0] getMaster] getHeight]]
    set band $::env(SOUTH_BAND)
    set core [$block getCoreArea]
    set channel_y0 [expr { [ord::dbu_to_microns [$core yMin]] + $band + $bank_height }]
    set channel_y1 [expr { floor(([ord::dbu_to_microns [$core yMax]] - $bank_height - 0.05) / 2.16) * 2.16 }]
    place_edge west M4 [ports {scan_in* scan_out*}] [expr { $die_y0 + 0.5 }] [expr { $die_y0 + $band - 0.5 }]
    place_edge west M4 [ports {clk rst_n sensor_clk sensor_rst_n scan_enable}] \
      [expr { $channel_y0 + 0.5 }] [expr { $channel_y1 - 0.5 }]
  }
}

foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED} } {
    utl::error FLW 908 "port [$bterm getName] has no side in the pin plan"
  }
}
