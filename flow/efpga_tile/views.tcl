# One corner a session, and no driving cell, which write_timing_model would count into every arc.
set ::no_driving_cell 1
source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# write_timing_model gives no arc for a clock that is generated on an inner pin, so the pulse clocks
# go and the user latches are timed from fclk through their pulse generators.
delete_generated_clock [get_clocks fclk_p*]

file mkdir [file dirname $::env(OUTPUT)]
write_timing_model -library_name efpga_tile_$corner $::env(OUTPUT)
