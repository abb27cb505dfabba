# times in ps, loads in fF

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads; the timing views leave the driver out, since write_timing_model would
# count it into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation; the banks' Liberty views come per corner, so they take the common derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional operation holds scan_en low; the flow leaves it free (see below)
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# credit lanes
set credit_in [get_ports {crd_valid[*] crd_data[*]}]
set_input_delay {*}$core -max 425 $credit_in
set_input_delay {*}$core -min 0 $credit_in
set_output_delay {*}$core -max 425 [get_ports {crd_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {crd_ready[*]}]

# message lanes
set message_out [get_ports {msg_valid[*] msg_data[*]}]
set_output_delay {*}$core -max 375 $message_out
set_output_delay {*}$core -min 0 $message_out

# register port
set register_in [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2000 $register_out
set_output_delay {*}$register -min 0 $register_out

# scan enable
set_input_delay {*}$core -max 425 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The flow leaves scan_en free, so that its tree is built and shift paths get hold
  # repair. The sign-off's shift mode times scan_en at the shift period, so the flow
  # gives its tree two clk cycles and leaves the enables of the reg_clk chain to it.
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# scan chains carry nothing in functional operation and get a nominal budget of
# 100 ps here; chain 4 is the reg_clk chain
set core_chains {}
for {set chain 0} {$chain < 37} {incr chain} {
  if {$chain != 4} {
    lappend core_chains $chain
  }
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 100 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 100 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[4]}]

# register block crossings, bounded to one clk period from launch
set request_level [get_cells {u_reg_port.request$*}]
set captured_fields [get_cells {u_reg_port.access_wr$* u_reg_port.access_addr[*]$* u_reg_port.access_wdata[*]$*}]
set done_level [get_cells {u_reg_block.done$*}]
set read_data [get_cells {u_reg_block.read_data[*]$*}]

# the request level enters a two-stage synchronizer in clk
set_max_delay 941 -ignore_clock_latency -from $request_level -to [get_clocks clk]
set_false_path -hold -from $request_level -to [get_clocks clk]

# address, direction and data are held while the request level is high, and the
# core side reads them two clk edges after the level reaches its synchronizer
set_max_delay 941 -ignore_clock_latency -from $captured_fields -to [get_clocks clk]
set_false_path -hold -from $captured_fields -to [get_clocks clk]

# the done level enters a two-stage synchronizer in reg_clk
set_max_delay 941 -ignore_clock_latency -from $done_level -to [get_clocks reg_clk]
set_false_path -hold -from $done_level -to [get_clocks reg_clk]

# read data is loaded no later than done rises and held until the next access, and
# reg_rdata takes it two reg_clk edges after done reaches its synchronizer
set_max_delay 941 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]

# resets are asserted asynchronously at the pins into reset synchronizers, which also
# take crd_ready, msg_valid and reg_ack low at once; each is bounded to a period of the
# clock that it releases into
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
