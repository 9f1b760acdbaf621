set corner $::env(LIB_CORNER)
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
puts "report: corner $corner"
source flow/efpga_top/report.tcl
