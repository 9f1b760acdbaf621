set ::clock_tree_built 1
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_route -output_drc [file dirname $::env(OUTPUT)]/logs/top_route_drc.rpt -verbose 1

write_db $::env(OUTPUT)
