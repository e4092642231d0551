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
