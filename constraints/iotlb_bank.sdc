source /opt/signoff/sdc.tcl

if {![info exists constraint_mode]} {
  set constraint_mode flow
}

# clock
set core_period 1250
if {$constraint_mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram_256x128 has a typical view only, so its own delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan mode
if {$constraint_mode eq "func"} {
  # the functional mode holds scan shift off, as scan_enable is static in sign-off
  set_case_analysis 0 [get_ports scan_enable]
} elseif {$constraint_mode eq "shift"} {
  # the shift mode holds scan shift on, as scan_enable is static in sign-off
  set_case_analysis 1 [get_ports scan_enable]
} else {
  # the flow times both modes in one pass: scan_enable changes only in shift,
  # whose period is eight core periods, so its paths get eight cycles for setup
  set_multicycle_path -setup 8 -from [get_ports scan_enable]
  set_multicycle_path -hold 7 -from [get_ports scan_enable]
}

# drivers and loads
# the flow writes the timing views from this file, and a driver on clk would be counted into every arc of them,
# so only the sign-off modes drive clk
if {$constraint_mode ne "flow"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set inputs [get_ports {rst_n scan_enable scan_in[*] lookup_valid lookup_op[*] lookup_entry[*] lookup_key[*] lookup_set[*]
                       walk_ready fill_valid fill_id[*] fill_frame[*] fill_read fill_write fill_fault}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# port budgets, ps after the mean arrival of clk at its registers
set budget_in 800
set budget_out 800
if {$constraint_mode eq "shift"} {
  set budget_in 5000
  set budget_out 5000
}
set core [at_mean_arrival clk]

# clk: reset and scan
set ports [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay {*}$core -max $budget_in $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# clk: lookup
set ports [get_ports {lookup_valid lookup_op[*] lookup_entry[*] lookup_key[*] lookup_set[*]}]
set_input_delay {*}$core -max $budget_in $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out [get_ports lookup_ready]
set_output_delay {*}$core -min 0 [get_ports lookup_ready]

# clk: result
set ports [get_ports {result_valid result_entry[*] result_frame[*] result_status[*] result_hit result_corrected result_error}]
set_output_delay {*}$core -max $budget_out $ports
set_output_delay {*}$core -min 0 $ports

# clk: walk
set ports [get_ports {walk_valid walk_id[*] walk_requester[*] walk_page[*]}]
set_output_delay {*}$core -max $budget_out $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_in [get_ports walk_ready]
set_input_delay {*}$core -min 0 [get_ports walk_ready]

# clk: fill
set ports [get_ports {fill_valid fill_id[*] fill_frame[*] fill_read fill_write fill_fault}]
set_input_delay {*}$core -max $budget_in $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# clk: row write hold
set_output_delay {*}$core -max $budget_out [get_ports write_hold]
set_output_delay {*}$core -min 0 [get_ports write_hold]
