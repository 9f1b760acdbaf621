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
# The tile keeps fclk in load mode, since it cannot see the root gate that stops it. Configuration
# latches change only while the fabric clock is stopped, and the run request follows the last write by
# two cfgclk edges and a synchronizer, so their outputs are bounded to one fabric cycle with no hold check.
set configuration_latches [get_cells *.u_cfglat.u_latch]
set_max_delay $fclk_period -ignore_clock_latency -from $configuration_latches
# no hold check on the static configuration
set_false_path -hold -from $configuration_latches

source constraints/efpga_tile/ports.tcl
