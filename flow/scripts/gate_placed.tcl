read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set failures 0

# supply pins on their nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}

# macros legal
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "illegal macro: $name is [$inst getPlacementStatus]"
    incr failures
  }
  set outline [$inst getBBox]
  if {[$outline xMin] < [$core xMin] || [$outline yMin] < [$core yMin] || [$outline xMax] > [$core xMax] || [$outline yMax] > [$core yMax]} {
    puts "illegal macro: $name lies outside the core"
    incr failures
  }
  if {[$outline xMin] % $grid != 0 || [$outline yMin] % $grid != 0} {
    puts "illegal macro: $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "illegal macro: [$first getName] overlaps [$second getName]"
      incr failures
    }
  }
}

puts "gate: [llength $macros] macros, $failures failures"
if {$failures > 0} {
  exit 1
}
