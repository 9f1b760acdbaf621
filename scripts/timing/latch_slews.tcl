fconfigure stdout -buffering line
source flow/common/kit.tcl

# routed tile in load mode, where every configuration word is written
read_verilog $::env(TILE_NETLIST)
link_design efpga_tile
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/efpga_tile/load.sdc
set_propagated_clock [all_clocks]

# slew at every gate input that a configuration latch drives, in ps: rise and fall, late and early
set latches [get_cells -hierarchical *.u_cfglat.u_latch]
set handle [open $::env(SLEW_TABLE) w]
set pins 0
set worst 0.0
foreach output [get_pins -of_objects $latches -filter "direction == output"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      get_property $pin $property
    }]
    puts $handle [format "%s %.2f %.2f %.2f %.2f" [get_full_name $pin] {*}$slews]
    set worst [expr {max($worst, [lindex $slews 0], [lindex $slews 1])}]
    incr pins
  }
}
close $handle
puts [format "figure slews corner %s latches %d gate_inputs %d worst %.1f" $corner [llength $latches] $pins $worst]
