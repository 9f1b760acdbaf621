set mode shift
set fclk_period 10000
set cfgclk_period 10000
set fclk_setup_uncertainty 60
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
# Shift mode holds the scan enable. scan_mode stays free, because at 1 it stops the pulse generators in
# the timer and leaves the channel outputs with no timed path.
set_case_analysis 1 [get_ports scan_en]

# configuration crossing
# Configuration latches are written only by a load, never during a shift, so their outputs are bounded
# to one shift cycle with no hold check.
set configuration_latches [get_cells *.u_cfglat.u_latch]
set_max_delay $fclk_period -ignore_clock_latency -from $configuration_latches
# no hold check on the static configuration
set_false_path -hold -from $configuration_latches

source constraints/efpga_tile/ports.tcl
