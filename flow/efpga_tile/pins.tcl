source flow/common/open.tcl
source flow/efpga_tile/settings.tcl

set die [$block getDieArea]
set die_side [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_side [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# port bits in index order
proc bits {port} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${port}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend names [list $index [$bterm getName]]
    }
  }
  if {$names eq {}} {
    return $port
  }
  return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

# pins on the track grid of M5 (north, south) and M4 (east, west), inside the die edge
proc place_group {names edge start} {
  global die_side pin_pitch pin_length pin_layers
  set layer [dict get $pin_layers $edge]
  set position $start
  set inward [expr {$pin_length / 2}]
  set far [expr {$die_side - $inward}]
  foreach name $names {
    set along [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north {set location [list $along $far]; set size [list 0.024 $pin_length]}
      south {set location [list $along $inward]; set size [list 0.024 $pin_length]}
      east {set location [list $far $along]; set size [list $pin_length 0.024]}
      west {set location [list $inward $along]; set size [list $pin_length 0.024]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pin_pitch}]
  }
}

# frame, clock, reset and scan pins in the middle of the south edge
set frame_data [bits frame_data]
set middle [concat [lrange $frame_data 0 15] [bits frame_addr] frame_we crst cfgclk fclk frst fphase \
  scan_mode scan_en scan_in scan_out [lrange $frame_data 16 end]]
set middle_start [expr {($die_side - [llength $middle] * $pin_pitch) / 2}]
set middle_end [expr {$middle_start + [llength $middle] * $pin_pitch}]
place_group $middle south $middle_start
puts [format "pins: %d in the south middle, %.2f to %.2f um" [llength $middle] $middle_start $middle_end]

# Each segment leaves the tile beside the switch box at its cluster's north-east corner, so its
# pins end 1 um short of that corner, in and out interleaved. A south group that would meet the
# middle group moves west of it.
set group_length [expr {2 * $track_width * $pin_pitch}]
foreach {edge in out} {north chan_n_in chan_n_out south chan_s_in chan_s_out east chan_e_in chan_e_out west chan_w_in chan_w_out} {
  set in_bits [bits $in]
  set out_bits [bits $out]
  set segments [expr {[llength $in_bits] / $track_width}]
  for {set segment 0} {$segment < $segments} {incr segment} {
    set corner [expr {$core_west + ($segment + 1) * $core_side / $segments}]
    set start [expr {$corner - 1.0 - $group_length}]
    if {$edge eq "south" && $start < $middle_end + 0.5 && $start + $group_length > $middle_start - 0.5} {
      set start [expr {$middle_start - 0.5 - $group_length}]
    }
    set names {}
    for {set i 0} {$i < $track_width} {incr i} {
      set bit [expr {$segment * $track_width + $i}]
      lappend names [lindex $in_bits $bit] [lindex $out_bits $bit]
    }
    place_group $names $edge $start
    puts [format "pins: %s segment %d, %.2f to %.2f um" $edge $segment $start [expr {$start + $group_length}]]
  }
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "pins: not placed: $unplaced"
}

write_db $::env(OUTPUT)
