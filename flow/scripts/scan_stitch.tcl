set block [ord::get_db_block]
set max_chain $::env(MAX_SCAN_CHAIN)
set band_height [ord::microns_to_dbu 4.32]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the clock port behind a register's clock pin, through gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

# a buffer beside a scan port, between the port's net and a new net; the
# flow buffered the ports before the chains existed, when these had no load,
# and hold repair cannot add delay on a net that a port drives
proc port_buffer { bterm port_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [regsub -all {[\[\]]} [$bterm getName] _]buffer
  set inst [odb::dbInst_create $block $master $name]
  set bbox [$bterm getBBox]
  $inst setLocation [$bbox xMin] [$bbox yMin]
  $inst setPlacementStatus PLACED
  set other [odb::dbNet_create $block ${name}_net]
  if { [$bterm getIoType] eq "INPUT" } {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $other
  } else {
    [$inst findITerm Y] connect $port_net
    [$inst findITerm A] connect $other
  }
  return $inst
}

# the net that a chain starts from: the output of its port buffer
proc chain_input { bterm } {
  set net [$bterm getNet]
  set loads [loads_of $net]
  if { [llength $loads] == 0 } {
    set buffer [port_buffer $bterm $net]
    return [[$buffer findITerm Y] getNet]
  }
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set out [[[lindex $loads 0] getInst] findITerm Y]
    set net [$out getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] [[$out getInst] getName]_scan]
      $out connect $net
    }
  }
  return $net
}

# the pin that a chain ends on: the input of its port buffer, as long as it
# is still tied off
proc chain_output { bterm } {
  set net [$bterm getNet]
  set driver [driver_of $net]
  if { $driver ne "" && [is_buffer [$driver getInst]] } {
    set pin [[$driver getInst] findITerm A]
    set driver [driver_of [$pin getNet]]
  } elseif { $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
    $driver disconnect
    set buffer [port_buffer $bterm $net]
    set pin [$buffer findITerm A]
    $driver connect [$pin getNet]
  }
  if { $driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  return $pin
}

proc first_stage { inst } {
  return [string match *first_stage* [$inst getName]]
}

# free chain ports, by index
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set input [chain_input $bterm]
  if { [llength [loads_of $input]] > 0 } {
    continue
  }
  set output [chain_output $out]
  if { $output eq "" } {
    continue
  }
  lappend chains [list $index $input $output]
}
set chains [lsort -integer -index 0 $chains]

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# at least enough chains per domain for the length limit, the rest by size
set total 0
set needed 0
dict for {domain flops} $domains {
  incr total [llength $flops]
  incr needed [expr { int(ceil([llength $flops] / double($max_chain))) }]
}
if { $needed > [llength $chains] } {
  utl::error FLW 905 "$total scan flops need $needed chains of at most $max_chain, only [llength $chains] ports are free"
}
set share {}
set spare [expr { [llength $chains] - $needed }]
dict for {domain flops} $domains {
  set count [expr { int(ceil([llength $flops] / double($max_chain))) }]
  dict set share $domain $count
}
while { $spare > 0 && [dict size $domains] > 0 } {
  set longest ""
  dict for {domain flops} $domains {
    set length [expr { [llength $flops] / double([dict get $share $domain]) }]
    if { $longest eq "" || $length > $best } {
      set longest $domain
      set best $length
    }
  }
  dict incr share $longest
  incr spare -1
}

# the core clock's chains take the first free ports and any other domain the
# last ones, so that the constraints can name the sensor chain's ports
set order [lsearch -all -inline -exact [dict keys $domains] clk]
lappend order {*}[lsort [lsearch -all -inline -not -exact [dict keys $domains] clk]]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set next 0
foreach domain $order {
  set flops [dict get $domains $domain]
  # serpentine through bands of rows, so that each chain covers one patch
  set ordered {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_height }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set ordered [lmap entry $ordered { lindex $entry 2 }]

  set count [dict get $share $domain]
  set size [llength $ordered]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $size / $count }]
    set last [expr { ($chain + 1) * $size / $count - 1 }]
    set members [lrange $ordered $first $last]

    # a chain must not end on a synchronizer's first stage
    if { [first_stage [lindex $members end]] } {
      for { set i [expr { [llength $members] - 2 }] } { $i >= 0 } { incr i -1 } {
        if { ![first_stage [lindex $members $i]] } {
          set swap [lindex $members $i]
          lset members $i [lindex $members end]
          lset members end $swap
          break
        }
      }
    }

    lassign [lindex $chains $next] index input output
    incr next
    set net $input
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $qn connect $net
      }
    }

    set tie_net [$output getNet]
    $output disconnect
    $output connect $net
    if { [llength [loads_of $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      set tie [driver_of $tie_net]
      if { $tie ne "" } {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts $report [format "scan_in\[%d\] %s %d flops, %s to %s" $index $domain \
      [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
utl::info FLW 906 "scan stitch: $total flops in $next chains, [llength $chains] ports free"

# buffers from timing-driven placement join the supply nets
global_connect
