set ::clock_tree_built 1
source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_route -output_drc [file dirname $::env(OUTPUT)]/logs/route_drc.rpt -verbose 1

check_antennas
write_db $::env(OUTPUT)
