set mode shift
set fclk_period 10000
set cfgclk_period 10000

# clocks
# The tester drives fclk and cfgclk from one 100 MHz source with their rising edges together, so in
# shift mode the two are one synchronous pair, with no clock groups, and a path between them is timed
# in the full 10 ns cycle.
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

create_clock -name cfgclk -period $cfgclk_period [get_ports cfgclk]
set_clock_uncertainty -setup 60 [get_clocks cfgclk]
set_clock_uncertainty -hold 10 [get_clocks cfgclk]

# mode
# scan_mode is 1 through a whole test, which holds the tiles' pulse generators and word gates off.
# scan_en stays free, so that this mode times capture (scan_en at 0) as well as shift.
set_case_analysis 1 [get_ports scan_mode]

# The handshake and reset crossings keep their bounds of one cycle with no hold check, so in capture
# the first stage of each synchronizer is not timed for hold, and a pattern must not rely on it.
source constraints/efpga_top/crossings.tcl
source constraints/efpga_top/fabric.tcl
source constraints/efpga_top/ports.tcl

