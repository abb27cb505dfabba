source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# scan enable, left free so that its tree is timed at the shift period along with
# shift and capture paths
set_input_delay {*}$outside -max 6000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, at the same share of the shift period
set_input_delay {*}$outside -max 6000 [get_ports {rst_n crd_valid[*] crd_flow[*] crd_count[*] cfg_valid cfg_op[*] cfg_addr[*] cfg_wdata[*] cfg_flip[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n crd_valid[*] crd_flow[*] crd_count[*] cfg_valid cfg_op[*] cfg_addr[*] cfg_wdata[*] cfg_flip[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {crd_token[*] msg_valid msg_data[*] cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {crd_token[*] msg_valid msg_data[*] cfg_done cfg_rdata[*]}]
