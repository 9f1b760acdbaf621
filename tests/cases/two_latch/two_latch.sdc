# fclk and the cluster pulse
# The pulse clock is drawn in one of two ways. With PULSE=width it keeps W in its waveform (1 ps once
# clocks are propagated, where the delay chain already gives the width), and every latch is captured
# by the pulse that launched its data. With PULSE=zero it has no width in its waveform, which moves
# the capture to the next pulse, and an ideal clock gets W as falling-edge latency.
set pulse_form $::env(PULSE)
if {$pulse_form eq "zero"} {
  set pulse_shift 0
} elseif {$::env(PROPAGATED) && ![info exists ::env(WIDTH_IN_WAVEFORM)]} {
  set pulse_shift 1
} else {
  set pulse_shift $pulse_width
}
create_clock -name fclk -period 1111 [get_ports fclk]
# the pulse generator output is the clock of every user register
create_generated_clock -name fclk_p0 -source [get_ports fclk] -edges {1 1 3} -edge_shift [list 0 $pulse_shift 0] [get_pins u_pgen_and/Y]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
} elseif {$pulse_form eq "zero"} {
  set_clock_latency -fall $pulse_width [get_clocks fclk_p0]
}

# a user register borrows only within its own pulse
set_max_time_borrow $borrow_limit [get_cells u_user_reg_*]

# fabric ports
set_input_delay -clock fclk -max 400 [get_ports {fio_in cluster_en pair_en hop_sel truth*}]
set_input_delay -clock fclk -min 0 [get_ports {fio_in cluster_en pair_en hop_sel truth*}]
set_output_delay -clock fclk -max 400 [get_ports {fio_out chain_out}]
set_output_delay -clock fclk -min 0 [get_ports {fio_out chain_out}]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
