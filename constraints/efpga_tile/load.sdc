set mode load
set fclk_period 1111
set cfgclk_period 2000
set fclk_setup_uncertainty 30
set hold_uncertainty 10

# clocks
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup $fclk_setup_uncertainty [get_clocks fclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fclk]

create_clock -name cfgclk -period $cfgclk_period [get_ports cfgclk]
set_clock_uncertainty -setup 60 [get_clocks cfgclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks cfgclk]

source constraints/efpga_tile/fabric.tcl

# mode
# Load mode runs with scan off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# configuration crossing
# The tile keeps fclk in load mode, since it cannot see the root gate that stops it.
# Configuration latches change only while the fabric clock is stopped. The run request rises at least
# one cfgclk period after the last write opens its latches, and the first fabric edge passes the root
# gate three fclk edges after that (synchronizer and gate enable), 5.3 ns in all. Their outputs are
# therefore bounded to two cfgclk periods with no hold check, which leaves over a fabric cycle for the
# clock latencies that the bound ignores. One fabric cycle is too short, since a latch of the last word
# is still transparent when its data arrives and the timer counts that borrowed time.
set configuration_latches [get_cells *.u_cfglat.u_latch]
set_max_delay [expr {2 * $cfgclk_period}] -ignore_clock_latency -from $configuration_latches
# no hold check on the static configuration
set_false_path -hold -from $configuration_latches

source constraints/efpga_tile/ports.tcl
