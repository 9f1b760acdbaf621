set ::ideal_port_reference 1
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# parasitics of the stage read
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # the timer sees extracted parasitics only through a SPEF
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
puts "figure corner $corner"

source flow/efpga_tile/report.tcl

# hold by clock, summed over failing endpoints
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst inf
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts [format "figure hold %s wns %.1f tns %.1f failing %d" $clock $worst $total $count]
}

# hold by class
proc worst_hold {title args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1]
  if {$paths eq {}} {
    puts [format "figure hold_class {%s} none" $title]
    return
  }
  puts [format "figure hold_class {%s} %.1f" $title [get_property [lindex $paths 0] slack]]
}
worst_hold "local LUT path" -from $user_latches -to $user_inputs
worst_hold "channel hop" -from $user_latches -through $hop_drives -to $user_inputs
worst_hold "fabric port into a user latch" -from [get_ports {chan_*_in* frst fphase}] -to $user_inputs
worst_hold "user latch to fabric port" -from $user_latches -to [get_ports chan_*_out*]
worst_hold "frame bus and scan" -from [get_ports {frame_data* frame_addr* frame_we crst scan_in}]
worst_hold "any on cfgclk" -to [get_clocks cfgclk]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# latch setup for the borrow limit
set latch_setup 0.0
foreach path [find_timing_paths -path_delay max -to $user_inputs -group_path_count 100 -endpoint_path_count 1] {
  set latch_setup [expr {max($latch_setup, [sta::time_sta_ui [$path margin]])}]
}

report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# nominal clock arrivals
# The pulse clocks and derates are removed, so that fclk is followed through each generator to the
# latches, and both edges of a pulse are read from the same rising fclk edge.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
delete_clock [get_clocks fclk_p*]

proc edge_arrival {pin transition side source} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$source \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [expr {[sta::time_sta_ui [$path arrival]]}]
    }
  }
  $paths finish
  if {$found eq {}} {
    error "no $source arrival at $pin"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc spread {label source pins} {
  set early {}
  set late {}
  set slews {}
  foreach pin $pins {
    lappend early [edge_arrival $pin rise min $source]
    lappend late [edge_arrival $pin rise max $source]
  }
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
  puts [format "figure clock %s %s sinks %d insertion min %.1f mean %.1f max %.1f skew %.1f" \
    $label $source [llength $pins] $low $mean $high [expr {$high - $low}]]
}

sta::worst_slack_cmd max
set generator_gates [get_pins *.u_pgen.u_pgen_gate.u_icg/CLK]
set frame_flops [get_pins -of_objects [get_cells u_frame.*] -filter "name == CLK"]
set word_gates [get_pins *.u_cfggate.u_icg/CLK]
set latch_clocks [get_pins *.u_reg_?.u_latch/CLK]
set configuration_clocks [get_pins *.u_cfglat.u_latch/CLK]
spread "pulse generator gates" fclk $generator_gates
spread "user latches" fclk $latch_clocks
spread "frame register" cfgclk $frame_flops
spread "word gates" cfgclk $word_gates
spread "frame register and word gates" cfgclk [concat $frame_flops $word_gates]
spread "configuration latches" cfgclk $configuration_clocks

# clock pin slew
set worst_slew 0.0
set worst_pin ""
foreach pin [concat $latch_clocks $generator_gates $frame_flops $word_gates [get_pins *.u_pairgate.u_icg/CLK]] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "figure clock_pin_slew max %.1f at %s" $worst_slew $worst_pin]

# pulse at each generator's latches
set all_widths {}
foreach gate [get_cells *.u_pgen.u_pgen_and] {
  regexp {g_pos\[(\d+)\]} [get_full_name $gate] -> position
  set widths {}
  set rises {}
  foreach pin $latch_clocks {
    if {![string match "g_pos\\\[$position\\\].*" [get_full_name $pin]]} {
      continue
    }
    set rise_early [edge_arrival $pin rise min fclk]
    set rise_late [edge_arrival $pin rise max fclk]
    lappend widths [expr {[edge_arrival $pin fall max fclk] - $rise_early}] \
      [expr {[edge_arrival $pin fall min fclk] - $rise_late}]
    lappend rises $rise_early $rise_late
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  set rise_spread [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}]
  set borrow [expr {$narrowest - $latch_setup - $rise_spread}]
  lappend all_widths $widest $narrowest
  puts [format "figure pulse p%d widest %.1f narrowest %.1f spread %.1f borrow %.1f (W %s, limit %s, latch setup %.1f)" \
    $position $widest $narrowest $rise_spread $borrow $pulse_width $borrow_limit $latch_setup]
}
puts [format "figure pulse all widest %.1f narrowest %.1f" [tcl::mathfunc::max {*}$all_widths] [tcl::mathfunc::min {*}$all_widths]]
