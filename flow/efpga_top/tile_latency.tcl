# The tile's views give no insertion delay on fclk, whose latches sit behind the pulse generators'
# generated clocks, so it is measured on the routed tile and handed to the top's clock tree stage.
set ::clock_tree_built 1
source flow/common/open.tcl
read_spef $::env(SPEF)

set arrivals {}
foreach pin [get_pins {*.u_reg_?.u_latch/CLK}] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {$arrivals eq {}} {
  error "tile latency: no user latches found"
}
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "tile latency: fclk to %d user latches at %s, mean %.1f ps, min %.1f, max %.1f" [llength $arrivals] \
  $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

set file [open $::env(OUTPUT) w]
puts $file [format "set tile_latency(fclk) %.1f" $mean]
close $file
