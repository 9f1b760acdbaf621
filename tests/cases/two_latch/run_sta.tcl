set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach name {SEQ_RVT_${corner}_nldm_220123.lib INVBUF_RVT_${corner}_nldm_220122.lib.gz SIMPLE_RVT_${corner}_nldm_211120.lib.gz AO_RVT_${corner}_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_[subst $name]
}
read_verilog two_latch.v
link_design two_latch

# clock arrival of one edge at a latch clock pin, from the rising fclk edge
proc edge_arrival {pin transition side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {fclk \^ \(clock prop\)} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return [tcl::mathfunc::$side {*}$found]
}

proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 1
  return [sta::redirect_string_end]
}

# pulse at the latch clock pins, with no derate
create_clock -name fclk -period 1111 [get_ports fclk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set widths {}
set rises {}
foreach pin {u_user_reg_a/CLK u_user_reg_b/CLK} {
  set rise_early [edge_arrival $pin rise min]
  set rise_late [edge_arrival $pin rise max]
  lappend widths [expr {[edge_arrival $pin fall max] - $rise_early}] [expr {[edge_arrival $pin fall min] - $rise_late}]
  lappend rises $rise_early $rise_late
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
set spread [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}]
regexp {library setup time\s+([-0-9.]+)} [report_text -to u_user_reg_b/D] -> latch_setup
set latch_setup [expr {abs($latch_setup)}]
set pulse_width [expr {int(ceil($widest / 5.0)) * 5}]
set borrow_limit [expr {int(floor($narrowest - $latch_setup - $spread))}]
puts [format "PULSE %s widest %.1f narrowest %.1f spread %.1f setup %.1f W %d borrow %d" \
  $corner $widest $narrowest $spread $latch_setup $pulse_width $borrow_limit]
delete_clock [all_clocks]
unset_propagated_clock [get_pins u_pgen_gate/GCLK]

# checks as constrained
source two_latch.sdc
if {$::env(MULTICYCLE)} {
  source multicycle.sdc
}
if {$::env(PULSE) eq "zero"} {
  source hop.sdc
}
set variant $::env(VARIANT)
set checks {
  flop_to_latch {-from u_fio_in_reg -through u_xbar_a/A1 -to u_user_reg_a/D}
  local {-from u_user_reg_a -to u_user_reg_b/D}
  hop {-from u_user_reg_b -through u_segdrv/Y -to u_user_reg_a/D}
  latch_to_flop {-from u_user_reg_b -to u_fio_out_reg/D}
  chain_long {-from u_user_reg_c0 -to u_user_reg_c1/D}
  chain_through {-through u_user_reg_c1/Q -to u_user_reg_c2/D}
  chain_to_flop {-from u_user_reg_c2 -to u_chain_out_reg/D}
}
foreach {name selection} $checks {
  foreach side {max min} {
    set text [report_text {*}$selection -path_delay $side]
    puts $text
    set edges [regexp -all -inline {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    lassign [lrange $edges 0 4] - - launch_time launch_clock launch_edge
    lassign [lrange $edges 5 9] - - capture_time capture_clock capture_edge
    regexp {([-0-9.]+)\s+slack} $text -> slack
    regexp {actual time borrow\s+([-0-9.]+)} $text -> borrowed
    set borrow [expr {[info exists borrowed] ? $borrowed : 0}]
    unset -nocomplain borrowed
    puts [format "CHECK %s %s %s %s launch %s %s %s capture %s %s %s borrow %s slack %s" $corner $variant $name \
      [expr {$side eq "max" ? "setup" : "hold"}] $launch_clock $launch_edge $launch_time \
      $capture_clock $capture_edge $capture_time $borrow $slack]
  }
}

# D to Q of the middle chain latch, as carried into the next stage
set text [report_text -through u_user_reg_c1/Q -to u_user_reg_c2/D -path_delay max]
if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+[v^] u_user_reg_c1/D } $text -> - d_arrival]} {
  regexp {([-0-9.]+)\s+([-0-9.]+)\s+[v^] u_user_reg_c1/Q } $text -> d_to_q q_arrival
  puts [format "THROUGH %s %s c1 D %s Q %s arc %s" $corner $variant $d_arrival $q_arrival $d_to_q]
} else {
  regexp {([-0-9.]+)\s+([-0-9.]+)\s+[v^] u_user_reg_c1/Q } $text -> - q_arrival
  puts [format "THROUGH %s %s c1 launched at its clock pin, Q %s" $corner $variant $q_arrival]
}
