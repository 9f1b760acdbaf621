set ::clock_tree_built 1
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl

# spares by name, each where the list puts it
set spares {}
set inputs [open eco/spares.txt]
while {[gets $inputs line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set use [lassign $line name master x y orient]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name is missing"
  }
  set location [$inst getLocation]
  set here [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: spare $name is [[$inst getMaster] getName], the list says $master"
  }
  if {abs([lindex $here 0] - $x) > 0.0005 || abs([lindex $here 1] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    error "eco: spare $name is at $here [$inst getOrient], the list says $x $y $orient"
  }
  puts "eco: spare $name $master at ($x, $y) $orient, [join $use]"
  lappend spares $name
}
close $inputs

# cells as they are before the change
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The global router follows the edits from here, so that only the nets whose pins change are
# routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -start_incremental

# Spare gates and their tie nets are held (dont_touch), which odb enforces on connections too, so
# the hold is lifted for each edit and set again after it.
set changed {}
set edits 0
set inputs [open eco/lock_edits.txt]
while {[gets $inputs line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name pin before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $before} {
    error "eco: $name/$pin is on $now, the list says $before"
  }
  set target [$block findNet $after]
  if {$target eq "NULL"} {
    if {![string match eco_* $after]} {
      error "eco: no net $after"
    }
    set target [odb::dbNet_create $block $after]
  }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held_net [list $net $target] {
    if {$held_net ne "NULL"} {
      dict set held [$held_net getName] [$held_net isDoNotTouch]
      $held_net setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch $held_inst
  foreach held_net [list $net $target] {
    if {$held_net ne "NULL"} {
      $held_net setDoNotTouch [dict get $held [$held_net getName]]
      dict set changed [$held_net getName] $held_net
    }
  }
  puts "eco: $name/$pin from $before to $after"
  incr edits
}
close $inputs
puts "eco: $edits connections changed on [dict size $changed] nets"

# nothing added, removed, resized or moved
if {[llength [$block getInsts]] != [dict size $cells]} {
  error "eco: [llength [$block getInsts]] cells, [dict size $cells] before"
}
foreach inst [$block getInsts] {
  if {[dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: [$inst getName] was changed"
  }
}

# only the nets whose pins changed lose their wires
set routes [open [file rootname $::env(OUTPUT)].nets w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $routes $name
  puts "eco: net $name, [llength [$net getITerms]] pins, routed again"
}
close $routes

global_route -end_incremental -verbose
detailed_route -output_drc [file dirname $::env(OUTPUT)]/logs/eco_lock_drc.rpt -verbose 1

# database, DEF for the stream and the route comparison, and the netlist without fill
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file rootname $::env(OUTPUT)].v
