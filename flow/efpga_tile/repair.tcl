source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# A port buffer only moves the held cells to a new net, so the hold is lifted while they go in.
unset_dont_touch $kit_cells
buffer_ports
set_dont_touch $kit_cells
repair_design

# The frame decode is constant in func mode, where frame_we is 0, and switches in load mode.
unset_case_analysis [get_ports frame_we]
repair_design

# new buffers join the supplies
suppress_message ODB 383
global_connect

report_design_area
write_db $::env(OUTPUT)
