# clocks: period, setup and hold uncertainty
set clock_figures {fclk {1111 30 10} cfgclk {2000 60 10}}
dict for {clock figures} $clock_figures {
  lassign $figures period setup hold
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
  set_propagated_clock [get_clocks $clock]
}

# port references
# The budgets count from the mean clock arrival at the macro's port registers, which the view hides
# in its arcs. They are therefore stated against virtual clocks whose latency is the arrival at the
# reference register of the layout (reference_arrival, late and early, from the caller). The top's
# constraints take that register's late arrival for the setup of an output and its early one for the
# hold, while a virtual clock that captures is taken the other way round, so the output clocks get
# the two swapped.
dict for {clock figures} $clock_figures {
  lassign $figures period setup hold
  lassign [dict get $reference_arrival $clock] late early
  foreach {suffix max min} [list inputs $late $early outputs $early $late] {
    create_clock -name ${clock}_$suffix -period $period
    set_clock_latency -max $max [get_clocks ${clock}_$suffix]
    set_clock_latency -min $min [get_clocks ${clock}_$suffix]
    set_clock_uncertainty -setup $setup [get_clocks ${clock}_$suffix]
    set_clock_uncertainty -hold $hold [get_clocks ${clock}_$suffix]
  }
}

# mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# port drive and load
# The view's arcs hold for an ideal edge at its clock pins, so the clock ports get no driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# fabric I/O
set_input_delay -clock fclk_inputs -max 400 [get_ports fio_in*]
set_input_delay -clock fclk_inputs -min 0 [get_ports fio_in*]
set_output_delay -clock fclk_outputs -max 400 [get_ports fio_out*]
set_output_delay -clock fclk_outputs -min 0 [get_ports fio_out*]

# configuration stream and register port
set_input_delay -clock cfgclk_inputs -max 900 [get_ports {cfg_data* cfg_valid}]
set_input_delay -clock cfgclk_inputs -min 0 [get_ports {cfg_data* cfg_valid}]
set_output_delay -clock cfgclk_outputs -max 1000 [get_ports cfg_ready]
set_output_delay -clock cfgclk_outputs -min 0 [get_ports cfg_ready]
set_input_delay -clock cfgclk_inputs -max 1000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay -clock cfgclk_inputs -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay -clock cfgclk_outputs -max 1000 [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock cfgclk_outputs -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains outside shift, chains 0 and 1 on cfgclk and chains 2 and 3 on fclk
set_input_delay -clock cfgclk_inputs -max 1000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock cfgclk_inputs -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay -clock cfgclk_outputs -max 1000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock cfgclk_outputs -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay -clock fclk_inputs -max 1000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay -clock fclk_inputs -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay -clock fclk_outputs -max 1000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay -clock fclk_outputs -min 0 [get_ports {scan_out[2] scan_out[3]}]
