set ::clock_tree_built 1
source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the tree was estimated on M5, so clock nets keep to the upper layers
set_routing_layers -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Without -allow_congestion any overflow left after the congestion passes stops the stage.
global_route -congestion_iterations 30 \
  -congestion_report_file [file dirname $::env(OUTPUT)]/logs/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/efpga_tile/report.tcl

write_db $::env(OUTPUT)
