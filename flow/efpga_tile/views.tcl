set ::ideal_port_reference 1
# One corner a session, and no driving cell, which write_timing_model would count into every arc.
set ::no_driving_cell 1
set routed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "route"}]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# parasitics
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUTPUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# pulse clocks
# write_timing_model gives no arc for a clock that is generated on an inner pin, so the pulse clocks
# go and the user latches are timed from fclk through their pulse generators.
delete_generated_clock [get_clocks fclk_p*]

# A generator opens its latches through the AND's direct input and closes them through the delay
# chain and inverter, both from the rising fclk edge. fclk is kept to the direct input, and a second
# clock on the same port carries the closing edge through the inverted input, late by the pulse width
# W. Hold then lands W after the rising edge and setup on the rising edge of the next pulse, while
# the latch outputs launch from fclk with no added latency.
set fclk_period [get_property [get_clocks fclk] period]
create_clock -name fclk_pulse_end -add -period $fclk_period [get_ports fclk]
# the closing edge reaches the latches through the inverted input only
set_sense -type clock -stop_propagation -clocks [get_clocks fclk_pulse_end] [get_pins *.u_pgen.u_pgen_and/A]
# fclk reaches them through the direct input only
set_sense -type clock -stop_propagation -clocks [get_clocks fclk] [get_pins *.u_pgen.u_pgen_and/B]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks fclk_pulse_end]
} else {
  set_clock_latency -min 0 [get_clocks fclk_pulse_end]
  set_clock_latency -max $pulse_width [get_clocks fclk_pulse_end]
}

set liberty $::env(OUTPUT)
file mkdir [file dirname $liberty]
write_timing_model -library_name efpga_tile_$corner $liberty

# falling-edge arcs
# The timer still passes fclk's falling edge through the non-unate AND and sees a second pulse there,
# which no latch gets, since the direct input is already low when the inverted one rises. Every
# fclk check and clock-to-output arc against the falling edge is therefore dropped from the view.
set file [open $liberty]
set lines [split [read $file] \n]
close $file
set kept {}
set group {}
set dropped 0
set rising 0
foreach line $lines {
  if {$group eq "" && $line ne "      timing() \{"} {
    lappend kept $line
    continue
  }
  lappend group $line
  if {$line ne "      \}"} {
    continue
  }
  set text [join $group \n]
  set fclk_arc [string match {*related_pin : "fclk";*} $text]
  if {$fclk_arc && [regexp {timing_type : (setup_falling|hold_falling|falling_edge);} $text]} {
    incr dropped
  } else {
    incr rising [expr {$fclk_arc && [regexp {timing_type : (setup_rising|hold_rising|rising_edge);} $text]}]
    lappend kept {*}$group
  }
  set group {}
}

# write_timing_model writes INF or a huge number for an arc whose check it could not pair
set bad 0
foreach {match values} [regexp -all -inline {values\("([^"]*)"\)} [join $kept \n]] {
  foreach value [split $values ,] {
    if {[catch {expr {abs([string trim $value]) < 1e5}} finite] || !$finite} {
      incr bad
    }
  }
}
puts "views: $corner fclk arcs kept $rising, falling-edge arcs dropped $dropped, bad values $bad"
if {$group ne "" || $dropped == 0 || $rising == 0 || $bad} {
  error "views: $liberty is not as expected"
}

# input slew limit
# The chip is flat: the first cells behind an input pin take the slew that the top's net gives the
# pin. Each input therefore carries the kit's slew limit at this corner, which the top's repair then
# meets at the tile's pins as at its own cells.
source flow/common/slew_limit.tcl
set slew_limit [kit_slew_limit $corner $::env(ASAP7_USE_VT)]
set limited {}
set inputs 0
foreach line $kept {
  lappend limited $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent]} {
    lappend limited [format "%smax_transition : %.4f;" $indent $slew_limit]
    incr inputs
  }
}
set kept $limited
puts [format "views: %s max_transition %.1f ps on %d input groups" $corner $slew_limit $inputs]
if {$inputs == 0} {
  error "views: $liberty has no input pin"
}
set file [open $liberty w]
puts -nonewline $file [join $kept \n]
close $file
