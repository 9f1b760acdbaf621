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

# channels
# A hop between tiles has two cycles from the launching pulse to the capturing one. Each tile keeps one
# cycle less 150 ps at its channel ports, so the repeater and its wires get 300 ps, and a fabric I/O
# register gets 150 ps for its clock-to-output or setup and its wire.
set fabric_clock [at_mean_arrival fclk]
set channel_inputs [get_ports {chan_n_in* chan_s_in* chan_e_in* chan_w_in*}]
set channel_outputs [get_ports {chan_n_out* chan_s_out* chan_e_out* chan_w_out*}]
set_input_delay {*}$fabric_clock -max 150 $channel_inputs
set_input_delay {*}$fabric_clock -min 0 $channel_inputs
set_output_delay {*}$fabric_clock -max 150 $channel_outputs
set_output_delay {*}$fabric_clock -min 0 $channel_outputs

# fabric reset and phase
# Both come from single flops in the top's west strip and cross up to 330 um of array to the farthest tile.
set_input_delay {*}$fabric_clock -max 500 [get_ports {frst fphase}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {frst fphase}]

# frame bus
# The top's frame-bus register drives every tile, so half the cfgclk period is left to its route.
set configuration_clock [at_mean_arrival cfgclk]
set frame_inputs [get_ports {frame_data* frame_addr* frame_we crst}]
set_input_delay {*}$configuration_clock -max [expr {$cfgclk_period / 2}] $frame_inputs
set_input_delay {*}$configuration_clock -min 0 $frame_inputs

# scan
# The tile's chain runs on cfgclk. Outside shift mode its ports get half a cfgclk period like the frame bus.
set scan_budget [expr {$mode eq "shift" ? 2000 : $cfgclk_period / 2}]
set scan_inputs [get_ports scan_in]
if {$mode eq "shift"} {
  lappend scan_inputs [get_ports scan_mode]
}
set_input_delay {*}$configuration_clock -max $scan_budget $scan_inputs
set_input_delay {*}$configuration_clock -min 0 $scan_inputs
set_output_delay {*}$configuration_clock -max $scan_budget [get_ports scan_out]
set_output_delay {*}$configuration_clock -min 0 [get_ports scan_out]
