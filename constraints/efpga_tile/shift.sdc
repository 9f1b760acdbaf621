set mode shift
set fclk_period 10000
set cfgclk_period 10000
set fclk_setup_uncertainty 60
set hold_uncertainty 10

# clocks
# The tester drives fclk and cfgclk from one 100 MHz source with their rising edges together, so in
# shift mode the two are one synchronous pair, with no clock groups, and a path between them is timed
# in the full 10 ns cycle.
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup $fclk_setup_uncertainty [get_clocks fclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fclk]

create_clock -name cfgclk -period $cfgclk_period [get_ports cfgclk]
set_clock_uncertainty -setup 60 [get_clocks cfgclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks cfgclk]

source constraints/efpga_tile/fabric.tcl

# mode
# No port is held, so that this mode times capture (scan_en at 0) as well as shift. scan_mode is 1
# through a whole test, but at 1 it stops the pulse generators and word gates in the timer and leaves
# the channel outputs, which only their latches drive, with no timed path. It only closes those clock
# gates, so timing it free covers its value in test as well.

# configuration crossing
# Configuration latches are written only by a load, never during a shift, so their outputs are bounded
# to one shift cycle with no hold check.
set configuration_latches [get_cells *.u_cfglat.u_latch]
set_max_delay $fclk_period -ignore_clock_latency -from $configuration_latches
# no hold check on the static configuration
set_false_path -hold -from $configuration_latches

source constraints/efpga_tile/ports.tcl
