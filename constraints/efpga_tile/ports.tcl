# port drive and load
# The timing views are written without a driving cell, which write_timing_model would add to every arc.
if {![info exists ::no_driving_cell]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# Sessions that delete the pulse clocks (the timing views and the clock report) count the ports from
# the clocks themselves. A port delay with a reference pin on a deleted clock's tree stops the timer
# (ORD-2018), even once the delay is removed.
if {[info exists ::ideal_port_reference] && $::ideal_port_reference} {
  proc at_mean_arrival {clock args} {
    return [list -clock $clock]
  }
}

# fabric clock reference
# The fabric ports serve user latches, which sit on the cluster pulse clocks, and fclk itself clocks no
# register in the tile. Each channel port therefore counts from the mean arrival at the latches of the
# cluster whose switch box it enters or leaves.
set pulse_clocks [lsort [lmap clock [get_clocks -quiet fclk_p*] {get_name $clock}]]

# channels
# A hop between tiles has two cycles from the launching pulse to the capturing one. Each tile keeps one
# cycle less 150 ps at its channel ports, so the repeater and its wires get 300 ps, and a fabric I/O
# register gets 150 ps for its clock-to-output or setup and its wire.
foreach side {n s e w} {
  foreach direction {in out} {
    set groups {}
    foreach port [get_ports chan_${side}_${direction}*] {
      regexp {\[(\d+)\]} [get_full_name $port] -> bit
      set index [expr {$bit / 20}]
      switch $side {
        n { set position [expr {$grid_columns + $index}] }
        s { set position $index }
        e { set position [expr {$grid_columns * ($index + 1) - 1}] }
        w { set position [expr {$grid_columns * $index}] }
      }
      dict lappend groups $position $port
    }
    dict for {position ports} $groups {
      if {"fclk_p$position" ni $pulse_clocks} {
        error "position $position has no pulse clock for its channel ports"
      }
      set reference [at_mean_arrival fclk_p$position]
      if {$direction eq "in"} {
        set_input_delay {*}$reference -max 150 $ports
        set_input_delay {*}$reference -min 0 $ports
      } else {
        set_output_delay {*}$reference -max 150 $ports
        set_output_delay {*}$reference -min 0 $ports
      }
    }
  }
}

# fabric reset and phase
# Both come from single flops in the top's west strip and cross up to 330 um of array to the farthest tile.
# They reach the latches of every cluster, so they count from the cluster whose mean arrival lies
# nearest the mean over all user latches. The clusters are alike, so that is the mean of the cluster means.
set cluster_means [lmap clock $pulse_clocks {mean_clock_arrival $clock}]
set overall_mean [expr {[tcl::mathop::+ {*}$cluster_means] / [llength $cluster_means]}]
set shared_clock [lindex $pulse_clocks 0]
set nearest inf
foreach clock $pulse_clocks mean $cluster_means {
  if {abs($mean - $overall_mean) < $nearest} {
    set nearest [expr {abs($mean - $overall_mean)}]
    set shared_clock $clock
  }
}
set fabric_clock [at_mean_arrival $shared_clock]
set_input_delay {*}$fabric_clock -max 500 [get_ports {frst fphase}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {frst fphase}]

# frame bus
# The top's frame-bus register drives every tile, so half the cfgclk period is left to its route.
set configuration_clock [at_mean_arrival cfgclk]
set frame_inputs [get_ports {frame_data* frame_addr* frame_we crst}]
set_input_delay {*}$configuration_clock -max [expr {$cfgclk_period / 2}] $frame_inputs
set_input_delay {*}$configuration_clock -min 0 $frame_inputs

# scan
# The tile's chain runs on cfgclk. Outside shift mode its ports get half a cfgclk period like the frame bus.
# In shift mode scan_en reaches only the frame register's scan flops, so it counts from cfgclk alone.
set scan_budget [expr {$mode eq "shift" ? 2000 : $cfgclk_period / 2}]
set scan_inputs [get_ports scan_in]
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_in scan_mode scan_en}]
}
set_input_delay {*}$configuration_clock -max $scan_budget $scan_inputs
set_input_delay {*}$configuration_clock -min 0 $scan_inputs
set_output_delay {*}$configuration_clock -max $scan_budget [get_ports scan_out]
set_output_delay {*}$configuration_clock -min 0 [get_ports scan_out]
