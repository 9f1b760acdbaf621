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

# Repair runs only where hold is short of the trigger at a corner. The routed database is passed
# on as it was read otherwise, since extraction drops the router's patches.
if {$hold_before >= $eco_hold_trigger} {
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

# hold repair at both corners
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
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
