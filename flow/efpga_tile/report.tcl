# placement figures and timing by clock and path class, at the corner loaded

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set hole_box [[lindex [$block getObstructions] 0] getBBox]
set hole_area [expr {[$hole_box getDX] * [$hole_box getDY] / double($dbu * $dbu)}]
set cell_area 0.0
set instances 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  if {[string match TAPCELL* [$master getName]]} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "figure instances %d (of which taps and end caps %d)" $instances $physical]
puts [format "figure cell_area_um2 %.1f" $cell_area]
puts [format "figure utilization %.3f" [expr {$cell_area / ($core_area - $hole_area)}]]

# setup by clock, summed over failing endpoints
proc setup_figures {label from} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max {*}$from -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      if {[get_name [get_property $path endpoint_clock]] ne $clock} {
        continue
      }
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
      incr count
    }
    puts [format "figure setup %s %s wns %.1f tns %.1f failing %d" $label $clock $worst $total $count]
  }
}

setup_figures constrained {}
report_worst_slack -max
report_worst_slack -min
report_tns

# worst path of each class
proc worst {title args} {
  puts "\n### $title"
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {$paths eq {}} {
    puts "no path"
    return
  }
  report_checks -path_delay max {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set user_inputs [get_pins -quiet *.u_reg_?.u_latch/D]
set user_latches [get_cells *.u_reg_?.u_latch]

# The south outputs of the south-row switch boxes carry the fabric I/O tracks, which are timed in one
# cycle, and every other segment driver starts a hop.
set hop_drives {}
set io_drives {}
foreach pin [get_pins *.u_drive.u_segdrv/Y] {
  regexp {g_pos\[(\d+)\].*g_dir\[(\d+)\]\.g_track\[(\d+)\]} [get_full_name $pin] -> position direction track
  if {$position < 2 && $direction == 2 && $track < 12} {
    lappend io_drives $pin
  } else {
    lappend hop_drives $pin
  }
}
worst "local LUT path" -from $user_latches -to $user_inputs
worst "local path through a fabric I/O track" -from $user_latches -through $io_drives -to $user_inputs
worst "channel hop" -from $user_latches -through $hop_drives -to $user_inputs
worst "channel output" -from $user_latches -to [get_ports chan_*_out*]
worst "frame bus" -from [get_ports {frame_data* frame_addr* crst}]
worst "south-edge input segment" -from [get_ports chan_s_in*] -to $user_inputs
worst "south-edge output segment" -from $user_latches -to [get_ports chan_s_out*]
worst "channel input" -from [get_ports chan_*_in*]
worst "as constrained, any" 
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
