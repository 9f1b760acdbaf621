set mode load
set fclk_period 1111
set cfgclk_period 2000

# clocks
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

create_clock -name cfgclk -period $cfgclk_period [get_ports cfgclk]
set_clock_uncertainty -setup 60 [get_clocks cfgclk]
set_clock_uncertainty -hold 10 [get_clocks cfgclk]

# mode
# Load mode runs with scan off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The root gate is closed for the whole load but stays free here, because at 0 it would leave the
# tiles' channel inputs with no timed path. The tile's own load mode likewise keeps fclk running.

source constraints/efpga_top/crossings.tcl
source constraints/efpga_top/fabric.tcl
source constraints/efpga_top/ports.tcl
