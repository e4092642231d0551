source /opt/signoff/sdc.tcl

if {![info exists constraint_mode]} {
  set constraint_mode flow
}

# clocks
set core_period 1250
if {$constraint_mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
  # into the sensor domain the clock pair's one-period bound would take over from the multicycle, so the enable
  # gets the shift period there too
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_enable] -to [get_clocks sensor_clk]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, ps after the mean arrival of clk at its registers
array set budget_in {request 560 grant 560 snoop 680 fill 680 ready 560 scan 560 reset 560}
array set budget_out {commit 500 fabric 625 snoop_response 625 walk 680 ready 500 scan 500}
if {$constraint_mode eq "shift"} {
  foreach name [array names budget_in] { set budget_in($name) 3000 }
  foreach name [array names budget_out] { set budget_out($name) 3000 }
}
set core [at_mean_arrival clk]

# clk: request link
set ports [get_ports {request_valid request_header[*]}]
set_input_delay {*}$core -max $budget_in(request) $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out(ready) [get_ports request_ready]
set_output_delay {*}$core -min 0 [get_ports request_ready]

# clk: commit link
set ports [get_ports {commit_valid commit_header[*] commit_status[*]}]
set_output_delay {*}$core -max $budget_out(commit) $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_in(ready) [get_ports commit_ready]
set_input_delay {*}$core -min 0 [get_ports commit_ready]

# clk: fabric request link
set ports [get_ports {fabric_valid fabric_tag[*] fabric_line[*]}]
set_output_delay {*}$core -max $budget_out(fabric) $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_in(ready) [get_ports fabric_ready]
set_input_delay {*}$core -min 0 [get_ports fabric_ready]

# clk: snoop link
set ports [get_ports {snoop_valid snoop_id[*] snoop_line[*]}]
set_input_delay {*}$core -max $budget_in(snoop) $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out(ready) [get_ports snoop_ready]
set_output_delay {*}$core -min 0 [get_ports snoop_ready]

# clk: snoop response link
# snoop_response_ready carries the snoop link's prefix, so it takes that link's tighter input budget
set ports [get_ports {snoop_response_valid snoop_response_id[*] snoop_response_given_up}]
set_output_delay {*}$core -max $budget_out(snoop_response) $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_in(snoop) [get_ports snoop_response_ready]
set_input_delay {*}$core -min 0 [get_ports snoop_response_ready]

# clk: grant link
set ports [get_ports {grant_valid grant_tag[*]}]
set_input_delay {*}$core -max $budget_in(grant) $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out(ready) [get_ports grant_ready]
set_output_delay {*}$core -min 0 [get_ports grant_ready]

# clk: walk link
set ports [get_ports {walk_valid walk_id[*] walk_requester[*] walk_page[*]}]
set_output_delay {*}$core -max $budget_out(walk) $ports
set_output_delay {*}$core -min 0 $ports
set_input_delay {*}$core -max $budget_in(ready) [get_ports walk_ready]
set_input_delay {*}$core -min 0 [get_ports walk_ready]

# clk: fill link
set ports [get_ports {fill_valid fill_id[*] fill_frame[*] fill_read fill_write fill_fault}]
set_input_delay {*}$core -max $budget_in(fill) $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max $budget_out(ready) [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# clk: scan
# the stitch puts the sensor domain's one chain on the last scan port, which is timed on sensor_clk below
set sensor_chain 59
set core_chains {}
for {set chain 0} {$chain < $sensor_chain} {incr chain} {
  lappend core_chains $chain
}
set ports [get_ports [concat scan_enable [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]]
set_input_delay {*}$core -max $budget_in(scan) $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_output_delay {*}$core -max $budget_out(scan) $ports
set_output_delay {*}$core -min 0 $ports

# clk: core reset
set_input_delay {*}$core -max $budget_in(reset) [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and enters a two-flop synchronizer, so it is bounded to one clock period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs a release that comes early, so the pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# sensor_clk: sensor reset
set sensor [at_mean_arrival sensor_clk]
set_input_delay {*}$sensor -max $budget_in(reset) [get_ports sensor_rst_n]
set_input_delay {*}$sensor -min 0 [get_ports sensor_rst_n]
# sensor_rst_n is asynchronous at the pin and enters a two-flop synchronizer on sensor_clk, so it is bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports sensor_rst_n]
# the synchronizer absorbs a release that comes early, so the pin has no hold requirement
set_false_path -hold -from [get_ports sensor_rst_n]

# sensor_clk: scan chain of the sensor domain
set_input_delay {*}$sensor -max $budget_in(scan) [get_ports "scan_in\[$sensor_chain\]"]
set_input_delay {*}$sensor -min 0 [get_ports "scan_in\[$sensor_chain\]"]
set_output_delay {*}$sensor -max $budget_out(scan) [get_ports "scan_out\[$sensor_chain\]"]
set_output_delay {*}$sensor -min 0 [get_ports "scan_out\[$sensor_chain\]"]

# sensor_clk: droop sensor
# threshold and readout timing on u_sensor comes from the sensor's Liberty, so its data pins carry no delays here.
# alarm is an asynchronous level with no arc, read by a two-flop synchronizer on clk; the bound keeps it within one core period
set_max_delay 1250 -ignore_clock_latency -from [get_pins u_sensor/alarm]

# clk and sensor_clk crossings
# threshold crosses by a toggle handshake with held data; the data and toggle are bounded to one core period so that
# the data settles before the synchronized toggle loads it, and hold is not checked between unrelated clocks.
# The synchronized core reset takes the same bound into the synchronizer of the sensor's threshold register.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
# asynchronous clocks: the handshake holds the data, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
# readout crosses back by a toggle handshake with held data, bounded the same way
set_max_delay 1250 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
# asynchronous clocks: the handshake holds the data, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
