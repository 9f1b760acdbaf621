source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
