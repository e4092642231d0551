# The kit's rule deck asks 23 nm corner to corner between two V1 cuts with
# M2 end caps, while the technology LEF gives the router 18 nm, so a router
# cut may land diagonally beside a cut that a cell draws inside its own pin
# (ICGx8DC's CLK, bank-eco-3). These procs find such cuts on a routed
# database and route their nets again round a V1 blockage.

set cut_corner_spacing 23

# V1 cuts of each master, from its pins and obstructions
proc master_cuts { master } {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] eq "V1" } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq "V1" } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# cells with cuts of their own, in 2 um bins of their lower-left corner
proc cells_with_cuts { block } {
  set bin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set bins [dict create]
  set cuts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $cuts $name] } {
      dict set cuts $name [master_cuts $master]
    }
    if { [llength [dict get $cuts $name]] == 0 } {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    set placed {}
    foreach cut [dict get $cuts $name] {
      lassign $cut x0 y0 x1 y1
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1
      }
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1
      }
      lappend placed [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
    }
    dict lappend bins [expr { $x / $bin }],[expr { $y / $bin }] [list $inst $placed]
  }
  return $bins
}

# router V1 cuts closer than the deck's corner spacing to a cell's cut
proc close_cuts { block } {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr { $::cut_corner_spacing * $dbu / 1000.0 }]
  set half [expr { 9 * $dbu / 1000 }]
  set bin [expr { 2 * $dbu }]
  set bins [cells_with_cuts $block]
  set found {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set via_shape [$shape cget -shape]
        if { ![$via_shape isVia] } {
          continue
        }
        set via [$via_shape getTechVia]
        if { $via eq "NULL" || [$via getName] ne "VIA12" } {
          continue
        }
        # the cut is 18 nm square at the via's centre
        set x [expr { ([$via_shape xMin] + [$via_shape xMax]) / 2 }]
        set y [expr { ([$via_shape yMin] + [$via_shape yMax]) / 2 }]
        set cut [list [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]]
        set bin_x [expr { $x / $bin }]
        set bin_y [expr { $y / $bin }]
        foreach dx {-2 -1 0} {
          foreach dy {-1 0} {
            set key [expr { $bin_x + $dx }],[expr { $bin_y + $dy }]
            if { ![dict exists $bins $key] } {
              continue
            }
            foreach cell [dict get $bins $key] {
              lassign $cell inst boxes
              foreach other $boxes {
                lassign $other x0 y0 x1 y1
                set gap_x [expr { max($x0 - [lindex $cut 2], [lindex $cut 0] - $x1) }]
                set gap_y [expr { max($y0 - [lindex $cut 3], [lindex $cut 1] - $y1) }]
                if { $gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $spacing } {
                  lappend found [list $net $cut $inst]
                }
              }
            }
          }
        }
      }
    }
    $paths -delete
  }
  return $found
}

# mirror a cell about its vertical axis in place, which moves its pins and so
# the router's access points without moving the cell
proc flip_cell { inst } {
  set master [$inst getMaster]
  if { ![$master getSymmetryY] } {
    return 0
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
  set orient [$inst getOrient]
  if { ![dict exists $mirrored $orient] } {
    return 0
  }
  $inst setOrient [dict get $mirrored $orient]
  $inst setLocation $x $y
  return 1
}

# swap a cell with the cell that abuts it on the right (or else on the left)
# in its row, which moves it by the neighbour's width onto another track
# alignment; a pin that is symmetric about the cell's centre looks the same
# mirrored
proc swap_with_neighbour { block inst } {
  set box [$inst getBBox]
  set right ""
  set left ""
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { $other eq $inst || [$other_box yMin] != [$box yMin] || [$other getPlacementStatus] ne "PLACED"
         || [[$other getMaster] isFiller] } {
      continue
    }
    if { [$other_box xMin] == [$box xMax] } {
      set right $other
    } elseif { [$other_box xMax] == [$box xMin] } {
      set left $other
    }
  }
  set x [$box xMin]
  set y [$box yMin]
  set width_self [expr { [$box xMax] - $x }]
  if { $right ne "" } {
    set width [expr { [[$right getBBox] xMax] - [[$right getBBox] xMin] }]
    $right setLocation $x $y
    $inst setLocation [expr { $x + $width }] $y
    return $right
  }
  if { $left ne "" } {
    set left_x [[$left getBBox] xMin]
    $inst setLocation $left_x $y
    $left setLocation [expr { $left_x + $width_self }] $y
    return $left
  }
  return ""
}

# Take up each net with a close cut, block V1 round that cut and route again.
# The router can put its cut back at the same access point (bank-eco-4 and,
# with the gate mirrored, bank-eco-5), so a cut still there in a later round
# swaps its cell with a neighbour, and every net of both is routed again. The blockages go once the nets are routed.
proc route_round_close_cuts { block route_args { rounds 3 } } {
  set layer [[ord::get_db_tech] findLayer V1]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $::cut_corner_spacing * $dbu / 1000 }]
  set blockages {}
  set seen {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set found [close_cuts $block]
    utl::info FLW 940 "round $round: [llength $found] router V1 cuts closer than $::cut_corner_spacing nm corner to corner to a cell's own cut"
    if { [llength $found] == 0 } {
      break
    }
    foreach item $found {
      lassign $item net cut inst
      lassign $cut x0 y0 x1 y1
      set where "([expr { ($x0 + $x1) / 2.0 / $dbu }], [expr { ($y0 + $y1) / 2.0 / $dbu }]) um"
      if { [lsearch -exact $seen $cut] >= 0 } {
        set neighbour [swap_with_neighbour $block $inst]
        if { $neighbour ne "" } {
          utl::info FLW 944 "[$net getName]: cut at $where came back, [$inst getName] swapped with [$neighbour getName]"
          foreach cell [list $inst $neighbour] {
            foreach iterm [$cell getITerms] {
              set cell_net [$iterm getNet]
              if { $cell_net ne "NULL" && [$cell_net getSigType] ni {POWER GROUND} && [$cell_net getWire] ne "NULL" } {
                odb::dbWire_destroy [$cell_net getWire]
              }
            }
          }
          continue
        }
      }
      lappend seen $cut
      utl::info FLW 941 "[$net getName]: cut at $where routed again"
      lappend blockages [odb::dbObstruction_create $block $layer \
        [expr { $x0 - $reach }] [expr { $y0 - $reach }] [expr { $x1 + $reach }] [expr { $y1 + $reach }]]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  set left [close_cuts $block]
  foreach item $left {
    lassign $item net cut
    utl::warn FLW 943 "[$net getName]: cut at ([expr { ([lindex $cut 0] + [lindex $cut 2]) / 2.0 / $dbu }], [expr { ([lindex $cut 1] + [lindex $cut 3]) / 2.0 / $dbu }]) um still close to a cell's cut"
  }
  if { [llength $left] > 0 } {
    utl::error FLW 942 "[llength $left] router V1 cuts are still too close to a cell's own cut after $rounds rounds"
  }
}
