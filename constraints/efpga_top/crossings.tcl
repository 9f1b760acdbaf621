# The run request crosses into fclk through a two-flop synchronizer with no reset, which samples it
# through both resets, so the first stage is bounded to one fabric cycle.
set run_request [get_cells *u_run_ctrl*run_req*]
set run_sync [get_cells *u_run_sync.stage1*]
set_max_delay $fclk_period -ignore_clock_latency -from $run_request -to $run_sync
# no hold check into the run request synchronizer
set_false_path -hold -from $run_request -to $run_sync

# The echo returns to cfgclk through a two-flop synchronizer with no reset, which samples it through
# both resets, so the first stage is bounded to one fabric cycle.
set echo [get_cells *u_clock_ctrl*echo*]
set echo_sync [get_cells *u_echo_sync.stage1*]
set_max_delay $fclk_period -ignore_clock_latency -from $echo -to $echo_sync
# no hold check into the echo synchronizer
set_false_path -hold -from $echo -to $echo_sync

# The restart request crosses into fclk through a two-flop synchronizer of its own, with no reset, so
# the first stage is bounded to one fabric cycle.
set restart_request [get_cells *u_run_ctrl*rst_req*]
set restart_sync [get_cells *u_reset_req_sync.stage1*]
set_max_delay $fclk_period -ignore_clock_latency -from $restart_request -to $restart_sync
# no hold check into the restart request synchronizer
set_false_path -hold -from $restart_request -to $restart_sync

# Both resets are asserted asynchronously at their ports and released through their own synchronizers,
# so the ports are bounded to one fabric cycle.
set reset_ports [get_ports {fclk_rst_n cfgclk_rst_n}]
set_max_delay $fclk_period -ignore_clock_latency -from $reset_ports
# no hold check on the asynchronous reset ports
set_false_path -hold -from $reset_ports

# The tiles' configuration latches reach their channel outputs, which the tile views give as cfgclk
# arcs. The latches change only while the fabric clock is stopped, and the first fabric edge comes
# at least 5.3 ns after the last write, so these paths take the tile's own bound of two cfgclk periods.
set tile_channel_outputs [get_pins -quiet {*u_tile/chan_*_out*}]
set tile_configuration_clocks [get_pins -quiet {*u_tile/cfgclk}]
set_max_delay [expr {2 * $cfgclk_period}] -ignore_clock_latency -from $tile_configuration_clocks \
  -through $tile_channel_outputs -to [get_clocks fclk]
# no hold check on the static configuration
set_false_path -hold -from $tile_configuration_clocks -through $tile_channel_outputs -to [get_clocks fclk]
