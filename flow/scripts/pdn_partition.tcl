add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the top reaches the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# a level can halve the M5 pitch where its logic sits in a narrow column
# beside its macros, which at 5.4 um holds only two straps of each net
set m5_pitch [expr { [env_var_exists_and_non_empty PDN_M5_PITCH] ? $::env(PDN_M5_PITCH) : 5.4 }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' rails run on M4 under the M5 straps
set halo $::env(MACRO_ROWS_HALO_X)
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [lsort -unique $masters] \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memory -layers {M4 M5}

# straps over the blocks
# The core's M5 straps cross a register file's M4 rails once or twice, and
# the register files dropped 8.6 mV (1.2%) across that M5, so a block's rails
# can get an M5 strap of each net every BLOCK_STRAP_PITCH.
if { [env_var_exists_and_non_empty BLOCK_STRAP_PITCH] } {
  add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.42 \
    -pitch $::env(BLOCK_STRAP_PITCH) -offset 0.3
  add_pdn_connect -grid memory -layers {M5 M6}
}
