set mode func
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
# Functional mode runs with scan off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# No frame is written while the fabric runs, so the configuration latches are static and their word
# gates stay closed. Every fabric endpoint that they feed keeps its path from the user registers.
set_case_analysis 0 [get_ports frame_we]

source constraints/efpga_tile/ports.tcl
