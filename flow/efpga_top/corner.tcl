set corner $::env(LIB_CORNER)
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
# databases after the clock tree are timed with it
if {![string match *4_place* $::env(INPUT)]} {
  set ::clock_tree_built 1
}
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$parasitics eq "route"} {
  extract_routed [file rootname $::env(INPUT)]_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "report: corner $corner, parasitics $parasitics"
source flow/efpga_top/report.tcl
