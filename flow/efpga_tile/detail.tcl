source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell on the rails, including those beside the hole
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source flow/efpga_tile/report.tcl

write_db $::env(OUTPUT)
