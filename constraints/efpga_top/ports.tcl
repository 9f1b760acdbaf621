# port drive and load
# The timing views are written without a driving cell, which write_timing_model would add to every arc.
if {![info exists ::no_driving_cell]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# fabric I/O
set fabric_clock [at_mean_arrival fclk]
set_input_delay {*}$fabric_clock -max 400 [get_ports fio_in*]
set_input_delay {*}$fabric_clock -min 0 [get_ports fio_in*]
set_output_delay {*}$fabric_clock -max 400 [get_ports fio_out*]
set_output_delay {*}$fabric_clock -min 0 [get_ports fio_out*]

# configuration stream and register port
set configuration_clock [at_mean_arrival cfgclk]
set_input_delay {*}$configuration_clock -max 900 [get_ports {cfg_data* cfg_valid}]
set_input_delay {*}$configuration_clock -min 0 [get_ports {cfg_data* cfg_valid}]
set_output_delay {*}$configuration_clock -max 1000 [get_ports cfg_ready]
set_output_delay {*}$configuration_clock -min 0 [get_ports cfg_ready]
set_input_delay {*}$configuration_clock -max 1000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$configuration_clock -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$configuration_clock -max 1000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$configuration_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
# Chains 0 and 1 run on cfgclk, chains 2 and 3 on fclk. Outside shift mode every scan port gets 1.0 ns
# against its own chain's clock, which leaves chains 2 and 3 about 80 ps inside the macro.
set scan_budget [expr {$mode eq "shift" ? 2000 : 1000}]
set_input_delay {*}$configuration_clock -max $scan_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$configuration_clock -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$configuration_clock -max $scan_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$configuration_clock -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fabric_clock -max $scan_budget [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$fabric_clock -max $scan_budget [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[2] scan_out[3]}]

# scan enable
# In shift mode scan_en selects between shift and capture, and it reaches the scan flops of both
# clocks, so its budget is stated against each.
if {$mode eq "shift"} {
  set_input_delay {*}$configuration_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$configuration_clock -min 0 [get_ports scan_en]
  set_input_delay {*}$fabric_clock -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]
}
