source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair. The sign-off's
  # shift mode times scan_en at the shift period, so the flow gives its fan-out tree
  # two cycles.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# drivers and loads
# The timing views are written without the driver, since write_timing_model would count
# the clock port's driver into every arc. The top times its own drivers.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% each way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# port budgets from the mean clock arrival
set outside [at_mean_arrival clk]

# credit slots and tokens
set_input_delay {*}$outside -max 600 [get_ports {crd_valid[*] crd_flow[*] crd_count[*]}]
set_input_delay {*}$outside -min 0 [get_ports {crd_valid[*] crd_flow[*] crd_count[*]}]
set_output_delay {*}$outside -max 600 [get_ports {crd_token[*]}]
set_output_delay {*}$outside -min 0 [get_ports {crd_token[*]}]

# message
set_output_delay {*}$outside -max 600 [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {msg_valid msg_data[*]}]

# register commands
set_input_delay {*}$outside -max 600 [get_ports {cfg_valid cfg_op[*] cfg_addr[*] cfg_wdata[*] cfg_flip[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_op[*] cfg_addr[*] cfg_wdata[*] cfg_flip[*]}]
set_output_delay {*}$outside -max 600 [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_done cfg_rdata[*]}]

# reset stage and scan
set_input_delay {*}$outside -max 600 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
