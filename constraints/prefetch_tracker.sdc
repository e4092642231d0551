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
# fakeregfile_64x64 has a typical view only, so its own delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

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
set inputs [get_ports {rst_n scan_enable scan_in[*] alloc_valid alloc_header[*] alloc_stream[*] alloc_ordered alloc_kind[*]
                       result*_valid result*_entry[*] result*_frame[*] result*_status[*] result*_hit done_valid done_entry[*]
                       fabric_ready grant_valid grant_tag[*] snoop_valid snoop_id[*] snoop_line[*]
                       snoop_response_ready commit_ready prefetch_stop}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# port budgets, ps after the mean arrival of clk at its registers
set budget_in 800
set budget_out 800
set budget_stop 250
set budget_near 350
set budget_pin_in 620
set budget_snoop_pin_in 740
set budget_commit_out 560
set budget_fabric_out 685
if {$constraint_mode eq "shift"} {
  set budget_in 5000
  set budget_out 5000
  set budget_stop 5000
  set budget_near 5000
  set budget_pin_in 5000
  set budget_snoop_pin_in 5000
  set budget_commit_out 5000
  set budget_fabric_out 5000
}
set core [at_mean_arrival clk]

# clk: reset and scan
set ports [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay {*}$core -max $budget_in $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# clk: allocation
# the ingress decode register stands beside the tracker's west edge
set ports [get_ports {alloc_valid alloc_header[*] alloc_stream[*] alloc_ordered alloc_kind[*]}]
set_input_delay {*}$core -max $budget_near $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {alloc_entry[*] alloc_entry_next[*] alloc_free[*]}]
set_output_delay {*}$core -max $budget_out $ports
set_output_delay {*}$core -min 0 $ports

# clk: bank results and invalidation done
# south bank result registers face the tracker across one channel and the north relay stands above it
set ports [get_ports {result*_valid result*_entry[*] result*_frame[*] result*_status[*] result*_hit done_valid done_entry[*]}]
set_input_delay {*}$core -max $budget_near $ports
set_input_delay {*}$core -min 0 $ports

# clk: fabric request and grant
# fabric request and fabric_ready go straight to the top's pins, the grant comes from the top's port register
set ports [get_ports {fabric_valid fabric_tag[*] fabric_line[*]}]
set_output_delay {*}$core -max $budget_fabric_out $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_pin_in [get_ports fabric_ready]
set_input_delay {*}$core -min 0 [get_ports fabric_ready]
set ports [get_ports {grant_valid grant_tag[*]}]
set_input_delay {*}$core -max $budget_near $ports
set_input_delay {*}$core -min 0 $ports

# clk: snoop and snoop response
# the snoop comes from the top's port register, the response and snoop_ready go straight to the pins
# snoop_response_ready takes the snoop link's 680 ps at the top's pin, plus the same 60 ps of wire
set ports [get_ports {snoop_valid snoop_id[*] snoop_line[*]}]
set_input_delay {*}$core -max $budget_near $ports
set_input_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_snoop_pin_in [get_ports snoop_response_ready]
set_input_delay {*}$core -min 0 [get_ports snoop_response_ready]
set ports [get_ports {snoop_response_valid snoop_response_id[*] snoop_response_given_up}]
set_output_delay {*}$core -max $budget_fabric_out $ports
set_output_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_commit_out [get_ports snoop_ready]
set_output_delay {*}$core -min 0 [get_ports snoop_ready]

# clk: commit
set ports [get_ports {commit_valid commit_header[*] commit_status[*]}]
set_output_delay {*}$core -max $budget_commit_out $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_pin_in [get_ports commit_ready]
set_input_delay {*}$core -min 0 [get_ports commit_ready]

# clk: prefetch stop and replay hold
# prefetch_stop comes from the alarm synchronizer beside this pin and gates the select directly, so it gets a short budget
set_input_delay {*}$core -max $budget_stop [get_ports prefetch_stop]
set_input_delay {*}$core -min 0 [get_ports prefetch_stop]
set_output_delay {*}$core -max $budget_out [get_ports replay_hold]
set_output_delay {*}$core -min 0 [get_ports replay_hold]
