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

proc lowest {values} {
  set values [lsearch -all -inline -not $values none]
  return [expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "none"}]
}

# worst setup and hold slack of every port with a budget, one line a port
# The resets carry a bound of the constraints instead of a budget, and scan_en and scan_mode are held
# by case analysis outside shift, so they are left out.
proc write_port_slacks {file} {
  set handle [open $file w]
  set ports [get_ports {fio_in* fio_out* cfg_data* cfg_valid cfg_ready reg_* scan_in* scan_out*}]
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set setup none
    set hold none
    set longest none
    set clock none
    if {$direction eq "input"} {
      set late [worst_path max -from [get_ports $port]]
      set early [worst_path min -from [get_ports $port]]
      if {$late ne ""} {
        lassign $late setup - clock
      }
      if {$early ne ""} {
        set hold [lindex $early 0]
        set longest $hold
      }
    } else {
      # A view keeps only the longest clock-to-output path of each edge, so an output's hold is also
      # given for the arrival of that path.
      set setups {}
      set holds {}
      set longests {}
      foreach edge {rise fall} {
        set late [worst_path max -${edge}_to [get_ports $port]]
        set early [worst_path min -${edge}_to [get_ports $port]]
        if {$late ne ""} {
          lappend setups [lindex $late 0]
          set clock [lindex $late 2]
        }
        if {$early ne ""} {
          lappend holds [lindex $early 0]
        }
        if {$late ne "" && $early ne ""} {
          lappend longests [expr {[lindex $early 0] + [lindex $late 1] - [lindex $early 1]}]
        }
      }
      set setup [lowest $setups]
      set hold [lowest $holds]
      set longest [lowest $longests]
    }
    puts $handle [join [lmap value [list $port $direction $setup $clock $hold $clock $longest] {
      expr {[string is double -strict $value] ? [format %.2f $value] : $value}
    }] " "]
  }
  close $handle
  puts "figure ports [llength $ports]"

  # one path of each kind, for the record
  set report [file rootname $file].rpt
  file delete $report
  foreach {ends port} {-from fio_in[0] -to fio_out[0] -from cfg_data[0] -to reg_rdata[0]} {
    foreach side {max min} {
      report_checks $ends [get_ports $port] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
    }
  }
}
