set level $::env(CLASSES_LEVEL)
set mode $::env(CLASSES_MODE)
set corner $::env(CLASSES_CORNER)
set layout $::env(CLASSES_LAYOUT)
set out $::env(CLASSES_OUT)
file mkdir $out
set session ${mode}_$corner

# libraries, layout and parasitics as sign-off reads them
# Sign-off times with its own copy of the sequential libraries, so the sessions read that copy from its
# output folder to give the same figures.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {$group eq "SEQ"} {
      read_liberty $layout/liberty$kit/$name
    } else {
      read_liberty $kit/$name.gz
    }
  }
}
if {$level eq "efpga_top"} {
  read_liberty $::env(CLASSES_TILE_VIEWS)/efpga_tile_$corner.lib
}
read_db $layout/layout/final.odb
set parasitics $layout/parasitics/$corner.spef
read_spef $parasitics

# constraints of the mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
source constraints/$level/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set in the constraints is timed wrongly until the parasitics are read again.
read_spef $parasitics
puts "classes: worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# classes: name, checks that may have no path, path filter, queries
# A class with several queries reports the worst path over all of them. Checks named as possibly
# empty are those that the constraints remove, such as hold on a bounded crossing.
if {$level eq "efpga_tile"} {
  set user_registers [get_cells *.u_reg_?.u_latch]
  set user_inputs [get_pins *.u_reg_?.u_latch/D]
  set pair_enables [get_pins *.u_pairgate.u_icg/ENA]
  set segment_drivers [get_pins -of_objects [get_cells *.u_drive.u_segdrv] -filter "direction == output"]
  set configuration_latches [get_cells *.u_cfglat.u_latch]
  set frame_register [get_cells u_frame.*]
  set scan_inputs [get_pins -of_objects $frame_register -filter "name == SI"]
  set user_ends [concat $user_inputs $pair_enables]
  set fabric_clocks [get_clocks {fclk fclk_p*}]
  set classes [list \
    [list local {} no_segment_driver [list [list -from $user_registers -to $user_inputs]]] \
    [list "channel hops" {} {} [list [list -from $user_registers -through $segment_drivers -to $user_ends]]] \
    [list "fabric I/O segments in" {} {} [list [list -from [get_ports chan_s_in*] -to $user_ends]]] \
    [list "fabric I/O segments out" {} {} [list [list -from $user_registers -to [get_ports chan_s_out*]]]] \
    [list "configuration latch outputs" hold {} [list [list -from $configuration_latches]]] \
    [list "frame register to latches" {} {} [list [list -from $frame_register -to $configuration_latches]]] \
    [list crossings hold {} [list [list -from [get_clocks cfgclk] -to $fabric_clocks] \
      [list -from $fabric_clocks -to [get_clocks cfgclk]]]] \
    [list scan {} {} [list [list -to $scan_inputs] [list -from [get_ports scan_in]] [list -to [get_ports scan_out]]]] \
    [list "channel ports" {} {} [list [list -from [get_ports {chan_n_in* chan_e_in* chan_w_in*}]] \
      [list -to [get_ports {chan_n_out* chan_e_out* chan_w_out*}]]]] \
    [list ports {} {} [list [list -from [get_ports {fphase frst crst frame_*}]]]]]
} else {
  set tile_fabric_clocks [get_pins *u_tile/fclk]
  set scan_inputs [concat [get_pins -hierarchical */SI] [get_pins *u_tile/scan_in]]
  set classes [list \
    [list "fabric inputs to registers" {} {} [list [list -from [get_ports fio_in*]]]] \
    [list "fabric I/O registers to south tile pins" {} {} \
      [list [list -from [get_pins u_fabric_io/*/CLK] -to [get_pins *u_tile/chan_s_in*]]]] \
    [list "south tile pins to fabric I/O registers" {} {} \
      [list [list -from $tile_fabric_clocks -to [get_pins u_fabric_io/*/D]]]] \
    [list "fabric output registers to ports" {} {} [list [list -to [get_ports fio_out*]]]] \
    [list "repeater hops" {} {} [list [list -from $tile_fabric_clocks -through [get_pins *u_rep.u_rep/Y]]]] \
    [list "tile configuration arcs into fclk" hold {} \
      [list [list -from [get_pins *u_tile/cfgclk] -to [get_clocks fclk]]]] \
    [list "loader and register port inside" {} {} \
      [list [list -from [get_pins {u_loader/*/CLK u_regport/*/CLK}] -to [get_pins {u_loader/*/D u_regport/*/D}]]]] \
    [list "frame bus to tiles" {} {} \
      [list [list -from [get_pins u_loader/*/CLK] -to [get_pins {*u_tile/frame_* *u_tile/crst}]]]] \
    [list "configuration and register ports in" {} {} [list [list -from [get_ports {cfg_* reg_*}]]]] \
    [list "configuration and register ports out" {} {} [list [list -to [get_ports {cfg_* reg_*}]]]] \
    [list "clock control to tiles" {} {} \
      [list [list -from [get_pins u_clock_ctrl/*/CLK] -to [get_pins {*u_tile/fphase *u_tile/frst}]]]] \
    [list scan {} {} [list [list -to $scan_inputs] [list -from [get_ports scan_in*]] [list -to [get_ports scan_out*]]]]]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc no_segment_driver {path_end} {
  foreach point [get_property $path_end points] {
    if {[string match *.u_drive.u_segdrv/* [get_full_name [get_property $point pin]]]} {
      return 0
    }
  }
  return 1
}

# The worst path end over the queries, with a filter widening the search until a path passes it.
# The timer frees the path ends of a search at the next one, so the winner's search is run again.
proc search {side query count} {
  find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count \
    -endpoint_path_count [expr {$count > 1 ? 4 : 1}] {*}$query
}

proc worst {side queries filter} {
  set best {}
  foreach query $queries {
    foreach count {1 20 200} {
      set index 0
      set found {}
      foreach path_end [search $side $query $count] {
        if {$filter eq "" || [$filter $path_end]} {
          set found [list $query $count $index [$path_end slack]]
          break
        }
        incr index
      }
      if {$found ne "" || $filter eq ""} {
        break
      }
    }
    if {$found ne "" && ($best eq "" || [lindex $found 3] < [lindex $best 3])} {
      set best $found
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best query count index
  return [lindex [search $side $query $count] $index]
}

# clock edges and latencies, port delays and borrowing, from the timer's own report of the path
proc report_figures {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set figures [dict create text $text]
  set section launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*)$} $line -> delay time description]} {
      continue
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)} $description] && ![dict exists $figures ${section}_edge]} {
      dict set figures ${section}_edge $time
    } elseif {[string match "clock network delay*" $description]} {
      dict set figures ${section}_latency $delay
    } elseif {[regexp {^(input|output) external delay} $description]} {
      dict set figures port_delay $delay
    } elseif {$description eq "clock reconvergence pessimism"} {
      dict set figures crpr $delay
    } elseif {$description eq "time borrowed from endpoint"} {
      dict set figures borrow $delay
    } elseif {$description in {max_delay min_delay}} {
      dict set figures bound $description
    }
  }
  return $figures
}

proc figure {figures key} {
  if {[dict exists $figures $key]} {
    return [format %.1f [dict get $figures $key]]
  }
  return -
}

# logic depth and wire of the data path, and the clock arrival that frames it
proc describe {path_end} {
  set figures [report_figures $path_end]
  set points [get_property $path_end points]
  set cells 0
  set cell_delay 0.0
  set net_delay 0.0
  set first [get_property [lindex $points 0] pin]
  if {[$first is_top_level_port]} {
    set previous_instance ""
  } else {
    set previous_instance [get_full_name [$first instance]]
    # launch arc into the first point, where the path starts at a register output
    # The points carry no cycle offset of the launching edge, which the report includes.
    if {[sta::pin_direction $first] eq "output" && [dict exists $figures launch_latency]} {
      set offset [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property [lindex $points end] arrival]}]
      incr cells
      set cell_delay [expr {[get_property [lindex $points 0] arrival] + $offset - [dict get $figures launch_edge] \
        - [dict get $figures launch_latency]}]
    }
  }
  set previous_arrival [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {$instance ne "" && $instance eq $previous_instance} {
      incr cells
      set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
    } else {
      set net_delay [expr {$net_delay + $arrival - $previous_arrival}]
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  set launch_latency [figure $figures launch_latency]
  set capture_latency [figure $figures capture_latency]
  set difference -
  if {$launch_latency ne "-" && $capture_latency ne "-"} {
    set difference [format %.1f [expr {$capture_latency - $launch_latency}]]
  }
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [$path_end target_clk]
  set row [list [ps [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [expr {$launch_clock in {NULL {}} ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock in {NULL {}} ? "-" : [get_name $capture_clock]}] \
    [ps [$path_end data_arrival_time]] $cells [format %.1f $cell_delay] [format %.1f $net_delay] \
    $launch_latency $capture_latency $difference [figure $figures crpr] [figure $figures borrow] [figure $figures port_delay] \
    [expr {[dict exists $figures bound] ? [dict get $figures bound] : "clock"}]]
  return [list $row [dict get $figures text]]
}

# worst setup at the slow corner, worst hold at the fast one
set side [dict get {SS max FF min TT max} $corner]
set check [dict get {max setup min hold} $side]
set table [open $out/$session.tsv w]
set paths [open $out/$session.rpt w]
set failures 0
foreach class $classes {
  lassign $class name may_be_empty filter queries
  set path_end [worst $side $queries $filter]
  if {$path_end eq ""} {
    if {$check in $may_be_empty} {
      puts $table [join [list $level $name $mode $corner $check none {*}[lrepeat 15 -]] \t]
      puts "classes: $name $check none, as constrained"
      continue
    }
    puts "classes: FAIL $name matches no $check path"
    incr failures
    continue
  }
  lassign [describe $path_end] row text
  puts $table [join [list $level $name $mode $corner $check {*}$row] \t]
  puts $paths "class $name, $mode, $corner, $check\n$text"
  puts "classes: $name $check [lindex $row 0] ps"
}
close $table
close $paths
if {$failures} {
  error "$failures classes match no path"
}
puts "classes: done $level $session"
