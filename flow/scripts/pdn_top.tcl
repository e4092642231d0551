add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# top logic: rails, M5 and M6 straps, then M7 straps over the partitions and the
# M8 and M9 mesh under the bumps, 40 um apart for each rail; the sensor supply
# stays in the sensor's own grid
# The mesh has a strap of each rail every 10 um, 1.8 um wide. At 20 um and
# 1.6 um the tracker's centre dropped 1.77% on VSS against 1.5%. The kit
# allows at most 2 um on M8, and 1.8 um stays below its two-cut width.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.4 -pitch 10.0 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.4 -pitch 10.0 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions bring VDD and VSS up on their M6 straps
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && $master ne "droop_sensor" } {
    lappend partitions $master
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# the sensor's own supply comes down from its bump above it; its ground joins
# the top's VSS through the M6 straps at the edge of the keep-out
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells droop_sensor \
  -halo [lrepeat 4 $::env(SENSOR_KEEPOUT)]
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.696 -pitch 4.48 -offset 1.0 -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
