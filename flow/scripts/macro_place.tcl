set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc macro_by_name { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# origins on a grid common to the sites, the rows and the M4 and M5 tracks
proc put { inst x y orientation } {
  set x [snap_up $x 0.432]
  set y [snap $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orientation"
}

# rows are split around a hard blockage here, before the taps, since the tap
# inserter cuts rows around macros only and would leave taps under the blockage
proc cut_rows_around { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set last [expr { $origin_x + [$row getSiteCount] * $pitch }]
    odb::dbRow_destroy $row
    set west [expr { ($x0 - $origin_x) / $pitch }]
    if { $west > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $pitch
    }
    set start [expr { $origin_x + int(ceil(double($x1 - $origin_x) / $pitch)) * $pitch }]
    set east [expr { ($last - $start) / $pitch }]
    if { $east > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $east $pitch
    }
  }
}

switch $::env(DESIGN_NAME) {
  iotlb_bank {
    # data0 (MY), logic, data1 (R0), tag (MY), logic, bank pins: every SRAM's
    # pins face a logic column and none faces another SRAM's pins
    set data0 [macro_by_name *data0_ram*]
    set data1 [macro_by_name *data1_ram*]
    set tag [macro_by_name *tag_ram*]
    lassign [size_of $tag] width height

    # The SRAMs stand on the core's south edge, so that the logic above them
    # forms one band along the north edge, beside their address pins and the
    # bank pins. Centred, they split the logic into two bands 88 um apart, and
    # the row writer and the miss handler ended up on opposite sides.
    set y [snap_up $core_y0 2.16]

    # the west column serves the two data arrays, the east one the tag
    # compare and the pins
    set halo $::env(MACRO_ROWS_HALO_X)
    set logic [expr { $core_x1 - $core_x0 - 3 * $width - 3 * $halo }]
    set west_column [expr { $::env(BANK_WEST_COLUMN) * $logic }]
    put $data0 $core_x0 $y MY
    put $data1 [expr { $core_x0 + $width + 2 * $halo + $west_column }] $y R0
    put $tag [expr { [ord::dbu_to_microns [[$data1 getBBox] xMax]] }] $y MY

    # A routing blockage on M1 to M3 rings each SRAM. Without it the router
    # ran an M3 wire 27 nm from data1's edge and left two M2 spacing
    # violations against the SRAM that 60 iterations did not clear
    # (bank-route-3).
    set ring [ord::microns_to_dbu $::env(MACRO_ROUTING_RING)]
    foreach sram [list $data0 $data1 $tag] {
      set box [$sram getBBox]
      set x0 [expr { [$box xMin] - $ring }]
      set y0 [expr { [$box yMin] - $ring }]
      set x1 [expr { [$box xMax] + $ring }]
      set y1 [expr { [$box yMax] + $ring }]
      foreach layer {M1 M2 M3} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        odb::dbObstruction_create $block $tech_layer $x0 $y0 [$box xMin] $y1
        odb::dbObstruction_create $block $tech_layer [$box xMax] $y0 $x1 $y1
        odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 [$box yMin]
        odb::dbObstruction_create $block $tech_layer $x0 [$box yMax] $x1 $y1
      }
    }
  }
  prefetch_tracker {
    # Back to back on the south edge under the commit header pins, which the
    # register files' read data drives, the low half facing west and the high
    # half facing east. At the middle of the south edge they blocked M2 and M4
    # across the centre line, where the age bits cross, and global route kept
    # its overflow there.
    set low [macro_by_name *low_rf*]
    set high [macro_by_name *high_rf*]
    lassign [size_of $low] width height
    set pins [lmap bterm [$block getBTerms] {
      if { ![string match commit_header* [$bterm getName]] } { continue }
      set pin_box [$bterm getBBox]
      expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }
    }]
    set middle [ord::dbu_to_microns [expr { ([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2 }]]
    set middle [expr { max($middle, $core_x0 + $width) }]
    put $low [expr { $middle - $width }] $core_y0 R0
    put $high [ord::dbu_to_microns [[$low getBBox] xMax]] $core_y0 MY
  }
  caladesi_iopt {
    set channel $::env(CHANNEL_WIDTH)
    set band $::env(SOUTH_BAND)
    lassign [size_of [macro_by_name u_bank0]] bank_width bank_height
    lassign [size_of [macro_by_name u_tracker]] tracker_width tracker_height
    set east [expr { $core_x1 - $bank_width }]
    # the north row sits just below the north edge, since mirrored copies move up onto their tracks
    set north [expr { floor(($core_y1 - $bank_height - 0.05) / 2.16) * 2.16 }]

    put [macro_by_name u_bank0] $core_x0 [expr { $core_y0 + $band }] R0
    put [macro_by_name u_bank1] $east [expr { $core_y0 + $band }] MY
    put [macro_by_name u_bank2] $core_x0 $north MX
    put [macro_by_name u_bank3] $east $north R180
    put [macro_by_name u_tracker] [expr { $core_x0 + $bank_width + $channel }] \
      [expr { $core_y0 + $band }] R0

    # the sensor sits at the south end of the junction, just clear of the tracker
    set sensor [macro_by_name u_sensor]
    lassign [size_of $sensor] sensor_width sensor_height
    set keepout $::env(SENSOR_KEEPOUT)
    set sensor_x [expr { ($core_x0 + $core_x1 - $sensor_width) / 2 }]
    set sensor_y [expr { $core_y0 + $band + $tracker_height + $::env(SENSOR_GAP) + $keepout }]
    place_macro -macro_name u_sensor -location [list [snap $sensor_x 0.054] [snap $sensor_y 0.27]] \
      -orientation R0
    $sensor setPlacementStatus FIRM

    # the keep-out is a hard placement blockage and a routing blockage on M1 to M5
    set box [$sensor getBBox]
    set margin [ord::microns_to_dbu $keepout]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    cut_rows_around $x0 $y0 $x1 $y1
    foreach layer {M1 M2 M3 M4 M5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
}
