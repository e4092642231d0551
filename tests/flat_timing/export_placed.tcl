# netlist and estimated parasitics of a placed level, for trying the flat
# timing before the levels are routed
read_db $::env(EXPORT_ODB)
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# cells without Liberty or signal pins stay out, as in the flow's final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [get_lib_cells -quiet */[$master getName]] ne "" } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
