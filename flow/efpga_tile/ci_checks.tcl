# supplies and macros on the placed tile, and check_setup in one mode (SDC)
source flow/common/kit.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
read_sdc $::env(SDC)

set faults 0

# every endpoint constrained, read from the warnings by the caller
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks

# every switch-box turn's track arc cut by the constraints
set turns [get_cells -quiet *.u_arc.u_turn]
set cut 0
foreach edge [sta::disabled_edges_sorted] {
  set from [[$edge from] pin]
  if {[$edge is_disabled_constraint] && [string match *.u_arc.u_turn [get_full_name [$from instance]]]
      && [get_name [$from port]] eq "A"} {
    incr cut
  }
}
puts "ci-check turn_arcs_cut $cut of [llength $turns]"
if {[llength $turns] == 0 || $cut != [llength $turns]} {
  puts "ci-check turn arcs left enabled: [expr {[llength $turns] - $cut}]"
  incr faults
}

# every supply pin on its net, and the grid whole
set floating 0
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "ci-check unconnected_supply_pins $floating"
if {$floating} {
  incr faults
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    puts "ci-check power_grid $supply: $message"
    incr faults
  }
}

# macros placed, inside the core, in a legal orientation
set illegal 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getOrient] ni {R0 MX MY R180}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
  }
}
puts "ci-check illegal_macros $illegal"
if {$illegal} {
  incr faults
}

puts "ci-check faults $faults"
if {$faults} {
  exit 1
}
