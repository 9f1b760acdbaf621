set ::clock_tree_built 1
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the tree was estimated on M5, so clock nets keep to the upper layers
set_routing_layers -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Without -allow_congestion any overflow left after the congestion passes stops the stage.
set congestion_report [file dirname $::env(OUTPUT)]/logs/top_groute_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate
# The routed slews of the long nets come out up to half as much again as the estimate here (the
# frame bus inverters at 389 ps against the 320 ps limit after a 20% margin), so the margin is wide.
# scan_en and scan_mode are free here, as at placement, since the resizer leaves a net under case
# analysis unrepaired (scan_en's buffer to the root gate then reached 325 ps). The tiles' input pins
# carry the kit's slew limit in their views, so their nets are repaired here as well.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 50 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Setup is repaired with scan_en held at 0, as in operation. With it free, the scan paths at the
# functional periods, which shift mode times at its own period, stay the worst and the resizer left
# the register port's paths into the loader's word counter 55 ps short.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# hold with scan_en free, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin

# The scan ports get 1.0 ns of the fabric cycle outside shift, where scan_en holds them off, which
# left no room for hold buffers on scan_in[2] (-60 ps in shift at SS). For their hold repair alone
# they are given the room that shift mode has.
source /opt/signoff/sdc.tcl
foreach {clock ports} {cfgclk {scan_in[0] scan_in[1]} fclk {scan_in[2] scan_in[3]}} {
  set_input_delay {*}[at_mean_arrival $clock] -max 0 [get_ports $ports]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $ports]
}
# scan_en has no budget outside shift, so its hold into the scan flops (-52 ps at SS in capture on
# the release 1.1 layout) was never repaired. It gets the minimum of its shift budget against both
# clocks here. Its setup is left to shift mode: at the functional periods the timer finds no common
# period for the two clocks, and the setup misses that it then reads between them kept the resizer
# from adding any hold buffer.
foreach clock {cfgclk fclk} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin

# the moved and new cells are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

suppress_message ODB 383
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
source flow/efpga_top/report.tcl

write_db $::env(OUTPUT)
