# Early view beside the late one that write_timing_model has just written. That command keeps only
# the longest clock-to-output and port-to-port delay of each arc, so the early view moves each such
# table by the shortest less the longest delay of its arc, measured here as the command times it,
# with no load at the outputs and no derate. Checks and clock tree paths are left as written, since
# the command already takes both ends of every check at their worst.
unset_timing_derate
set_load 0 [all_outputs]

# clock of each clock port
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend port_clocks [get_full_name $source] [get_name $clock]
  }
}

# shortest and longest arrival at each output by launching clock edge and output edge
# Paths that start at an input port are left out, as write_timing_model leaves them out of its
# clock-to-output arcs.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock clock_edge]} {
          continue
        }
        # a register's path is expanded back to its clock port
        set start [lindex [$path pins] end]
        if {[$start is_top_level_port] && ![dict exists $port_clocks [get_full_name $start]]} {
          continue
        }
        set key [list $name $clock $clock_edge $edge]
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $key $side]
            || ($side eq "min" && $arrival < [dict get $arrivals $key min])
            || ($side eq "max" && $arrival > [dict get $arrivals $key max])} {
          dict set arrivals $key $side $arrival
        }
      }
      $paths finish
    }
  }
}

# shortest and longest delay of a port-to-port arc
proc port_delays {from to edge} {
  set delays {}
  foreach side {min max} {
    set paths [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay $side \
      -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "early: no $side path from $from to $to ($edge)"
    }
    set points [get_property [lindex $paths 0] points]
    lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  }
  return $delays
}

# the late view's delay tables, each moved by its arc's shortest less longest delay
set early_lines {}
set moved [dict create]
set pin ""
set related ""
set kind ""
set table ""
foreach line [split $late_text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && $table in {cell_rise cell_fall}} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {$kind in {rising_edge falling_edge}} {
      if {![dict exists $port_clocks $related]} {
        error "early: $pin is timed from $related, which carries no clock"
      }
      set clock_edge [expr {$kind eq "rising_edge" ? "^" : "v"}]
      set found {}
      foreach clock [dict get $port_clocks $related] {
        set key [list $pin $clock $clock_edge $edge]
        if {[dict exists $arrivals $key min] && [dict exists $arrivals $key max]} {
          lappend found [expr {[dict get $arrivals $key min] - [dict get $arrivals $key max]}]
        }
      }
      if {[llength $found] != 1} {
        error "early: [llength $found] arrivals for $pin from $related $kind $edge"
      }
      set shift [lindex $found 0]
    } elseif {$kind in {combinational combinational_rise combinational_fall}} {
      lassign [port_delays $related $pin $edge] shortest longest
      set shift [expr {$shortest - $longest}]
    } elseif {$kind in {min_clock_tree_path max_clock_tree_path}} {
      lappend early_lines $line
      continue
    } else {
      error "early: delay table of $pin with timing type '$kind'"
    }
    if {$shift > 1e-6} {
      error "early: $pin from $related $edge, shortest above longest by $shift"
    }
    set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set line "$head$values$tail"
    dict set moved [list $pin $related $kind $edge] $shift
  }
  lappend early_lines $line
}
set early_text [join $early_lines \n]
