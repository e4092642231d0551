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

# the leaves behind clock gates span most of a partition, and the tree leaves
# them unbuffered (155 ps of clock slew at SS on the bank); 30 um brought them to 49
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
