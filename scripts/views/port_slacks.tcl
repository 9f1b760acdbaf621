# worst path of one side: slack, arrival at the end and clock
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set worst [list $slack $arrival [get_name [get_property $path endpoint_clock]]]
    }
  }
  return $worst
}

# worst path of one side from an input to the checks of one clock inside the macro, leaving out the
# paths that pass through to an output
proc worst_check {side port clock} {
  set worst {}
  foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[[get_property $path endpoint] is_top_level_port]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# longest or shortest arrival at an output from a clock edge, leaving out the paths that start at an
# input port
proc clock_to_output {side edge port} {
  set found {}
  foreach path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 16 \
      -endpoint_path_count 16] {
    if {[[get_property $path startpoint] is_top_level_port]} {
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

proc lowest {values} {
  set values [lsearch -all -inline -not $values none]
  return [expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "none"}]
}

# worst setup and hold slack of every port with a budget, and an output's longest and shortest
# arrival from the clock pin's edge, one line a port
# The resets carry a bound of the constraints instead of a budget, and scan_mode is held by case
# analysis, so they are left out. scan_en reaches the scan flops of both clocks, and also passes
# through the chain-end gates to scan_out, so it gets one line for each clock with the checks inside
# the macro alone. Its paths to scan_out count at scan_out's setup and hold, but not in its
# clock-to-output.
proc write_port_slacks {file} {
  set handle [open $file w]
  set ports [get_ports {fio_in* fio_out* cfg_data* cfg_valid cfg_ready reg_* scan_in* scan_out*}]
  foreach clock {cfgclk fclk} {
    set setup [worst_check max scan_en $clock]
    set hold [worst_check min scan_en $clock]
    puts $handle [join [lmap value [list scan_en@$clock input $clock $setup $hold none none] {
      expr {[string is double -strict $value] ? [format %.2f $value] : ($value eq "" ? "none" : $value)}
    }] " "]
  }
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set clock none
    set setup none
    set hold none
    set late none
    set early none
    if {$direction eq "input"} {
      set worst_late [worst_path max -from [get_ports $port]]
      set worst_early [worst_path min -from [get_ports $port]]
      if {$worst_late ne ""} {
        lassign $worst_late setup - clock
      }
      if {$worst_early ne ""} {
        set hold [lindex $worst_early 0]
      }
    } else {
      set setups {}
      set holds {}
      set lates {}
      set earlies {}
      foreach edge {rise fall} {
        set worst_late [worst_path max -${edge}_to [get_ports $port]]
        set worst_early [worst_path min -${edge}_to [get_ports $port]]
        if {$worst_late ne ""} {
          lappend setups [lindex $worst_late 0]
          set clock [lindex $worst_late 2]
        }
        if {$worst_early ne ""} {
          lappend holds [lindex $worst_early 0]
        }
        set late_arrival [clock_to_output max $edge $port]
        set early_arrival [clock_to_output min $edge $port]
        if {$late_arrival ne ""} {
          lappend lates $late_arrival
        }
        if {$early_arrival ne ""} {
          lappend earlies $early_arrival
        }
      }
      set setup [lowest $setups]
      set hold [lowest $holds]
      set early [lowest $earlies]
      if {[llength $lates]} {
        set late [tcl::mathfunc::max {*}$lates]
      }
    }
    puts $handle [join [lmap value [list $port $direction $clock $setup $hold $late $early] {
      expr {[string is double -strict $value] ? [format %.2f $value] : $value}
    }] " "]
  }
  close $handle
  puts "figure ports [llength $ports]"

  # one path of each kind, for the record
  set report [file rootname $file].rpt
  file delete $report
  foreach {ends port} {-from fio_in[0] -to fio_out[0] -from cfg_data[0] -to reg_rdata[0] -from scan_in[1] -to scan_out[1]} {
    foreach side {max min} {
      report_checks $ends [get_ports $port] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
    }
  }
}
