set ::clock_tree_built 1
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer

# extracted parasitics of the routed top, read for each corner
set spef [file rootname $::env(OUTPUT)].spef
extract_routed $spef

proc worst_hold {} {
  set worst {}
  foreach lib_corner $::corners {
    set slack [sta::worst_slack -min -corner $lib_corner]
    puts [format "eco: %s setup %.1f hold %.1f" $lib_corner [sta::worst_slack -max -corner $lib_corner] $slack]
    lappend worst $slack
  }
  return [tcl::mathfunc::min {*}$worst]
}

puts "eco: before"
worst_hold

# scan_en is left free, as in the clock tree stage, and the scan ports get the budgets of the global
# route stage: the scan inputs the room of shift mode, and scan_en the minimum of its shift budget
# with no setup check. The setup figures with scan_en free include the scan outputs at functional
# speed, which scan_en holds off in operation.
unset_case_analysis [get_ports scan_en]
foreach {clock ports} {cfgclk {scan_in[0] scan_in[1]} fclk {scan_in[2] scan_in[3]}} {
  set_input_delay {*}[at_mean_arrival $clock] -max 0 [get_ports $ports]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $ports]
}
foreach clock {cfgclk fclk} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
set_false_path -setup -from [get_ports scan_en]
puts "eco: before, scan_en free"
set hold_before [worst_hold]

# Nets whose slew on the extracted wires exceeds the trigger at a cell's input pin at any corner
# loaded, with the worst pin of each, and whether a tile's input pin is among those over it. The
# tiles' views carry the kit's slew limit on their input pins, so those are judged as a standard
# cell's. Clock nets are left to the clock trees. A net that drives an output port has its driver's
# slew there too, so the ports are not read apart.
proc slew_nets {trigger} {
  set nets {}
  set worst 0.0
  set worst_block 0.0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      continue
    }
    set block [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    if {$block} {
      set worst_block [expr {max($worst_block, $slew)}]
    } else {
      set worst [expr {max($worst, $slew)}]
    }
    if {$slew <= $trigger} {
      continue
    }
    if {[get_property $pin is_clock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    set tile [expr {$block || ([dict exists $nets $name] && [lindex [dict get $nets $name] 3])}]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 1] < $slew} {
      dict set nets $name [list [get_full_name $pin] $slew $pin $tile]
    } else {
      dict set nets $name [lreplace [dict get $nets $name] 3 3 $tile]
    }
  }
  puts [format "eco: worst slew %.1f ps at cell pins, %.1f ps at tile pins; %d nets over %.1f ps" \
    $worst $worst_block [dict size $nets] $trigger]
  dict for {name worst_pin} $nets {
    puts [format "eco: slew %s at %s %.1f ps%s" $name {*}[lrange $worst_pin 0 1] \
      [expr {[lindex $worst_pin 3] ? ", tile pin over" : ""}]]
  }
  return $nets
}
set slew_before [slew_nets $eco_slew_trigger]

# Repair runs only where hold is short of the trigger at a corner or a net's slew is over its
# trigger. The routed database is passed on as it was read otherwise, since extraction drops the
# router's patches.
if {$hold_before >= $eco_hold_trigger && [dict size $slew_before] == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}

# cells as routed
# They are locked, so that only new hold buffers are placed and only their nets are routed again.
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# A buffer after the driver of each net over the slew trigger at a standard cell alone, placed at the
# driver, so that the driver sees one short wire and the buffer drives the net as routed. A net over it
# at a tile pin is a long wire to the tiles, which a buffer at its driver cannot mend: it is repaired as
# at global routing, with repeaters along its tree to the margin of that stage.
set slew_buffers 0
set tile_nets 0
set before_cells [llength [$block getInsts]]
dict for {name worst_pin} $slew_before {
  set net [get_nets -of_objects [lindex $worst_pin 2]]
  if {[lindex $worst_pin 3]} {
    rsz::repair_net_cmd $net 0 $eco_tile_slew_margin 0
    incr tile_nets
    continue
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    puts "eco: slew net $name has no cell output as its driver and is not buffered"
    continue
  }
  set iterm [sta::sta_to_db_pin $driver]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  if {[catch {insert_buffer -net $net -buffer_cell $eco_slew_buffer -buffer_name eco_slew \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]} err]} {
    puts "eco: slew net $name not buffered: $err"
    continue
  }
  incr slew_buffers
}
puts "eco: $tile_nets nets to tile pins repaired with [expr {[llength [$block getInsts]] - $before_cells - $slew_buffers}] repeaters"
puts "eco: $slew_buffers slew buffers"

# hold repair at both corners, where a corner is short
if {$hold_before < $eco_hold_trigger} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}
detailed_placement
check_placement -verbose
dict for {name status} $routed_cells {
  [$block findInst $name] setPlacementStatus $status
}

# Nets on a new cell lose their wires, and the router joins them again.
set changed_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $routed_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $routed_cells]}] cells added, [dict size $changed_nets] nets rerouted"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file dirname $::env(OUTPUT)]/logs/top_eco_drc.rpt -verbose 1

suppress_message ODB 383
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# the database goes out before extraction, which drops the router's patches
write_db $::env(OUTPUT)
set_case_analysis 0 [get_ports scan_en]
extract_routed $spef
puts "eco: after"
worst_hold
slew_nets $eco_slew_trigger
