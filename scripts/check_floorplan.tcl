# openroad -exit -no_init scripts/check_floorplan.tcl, with INPUT (placed .odb) and SYNTH_STAT set
source flow/common/kit.tcl
source flow/efpga_tile/settings.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check $name: pass ($detail)"
  } else {
    incr failed
    puts "check $name: FAIL ($detail)"
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_side [um [$die dx]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# square die and core
verdict square [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# monitor hole at its place, blocked on M1 to M6 and for placement
set hole_x [expr {[lindex $hole_centre 0] * $die_side - $hole_size / 2}]
set hole_y [expr {[lindex $hole_centre 1] * $die_side - $hole_size / 2}]
set hole {}
set hole_layers_found {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {abs($x - $hole_x) <= $row_height && abs($y - $hole_y) <= $row_height
      && abs([um [$box getDX]] - $hole_size) < 0.001 && abs([um [$box getDY]] - $hole_size) < 0.001} {
    lappend hole_layers_found [[$box getTechLayer] getName]
    set hole [corners $box]
  }
}
set missing {}
foreach layer $hole_layers {
  if {[lsearch $hole_layers_found $layer] < 0} {
    lappend missing $layer
  }
}
verdict hole_routing [expr {$hole ne {} && $missing eq {}}] \
  [format "expected at %.2f %.2f, %dx%d um, on %s; missing %s" $hole_x $hole_y [expr {int($hole_size)}] [expr {int($hole_size)}] [lsort -unique $hole_layers_found] [expr {$missing eq {} ? "none" : $missing}]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {$hole ne {} && [corners [$blockage getBBox]] eq $hole} {
    set blocked 1
  }
}
verdict hole_placement $blocked "placement blockage over the hole"

# no cell in the hole
set inside {}
if {$hole ne {}} {
  foreach inst [$block getInsts] {
    if {[overlaps [corners [$inst getBBox]] $hole]} {
      lappend inside [$inst getName]
    }
  }
}
verdict hole_empty [expr {$hole ne {} && $inside eq {}}] "[llength $inside] cells in the hole [lrange $inside 0 4]"

# utilization at the start and after placement
set hole_area [expr {$hole_size * $hole_size}]
set synth_area {}
set stat [open $::env(SYNTH_STAT)]
regexp {Chip area for module '\\efpga_tile': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set start [expr {$synth_area eq {} ? 0 : $synth_area / ($core_area - $hole_area)}]
verdict start_utilization [expr {abs($start - $utilization) <= 0.01}] \
  [format "synthesized %s um2 over %.1f um2 free is %.3f, target %.2f" $synth_area [expr {$core_area - $hole_area}] $start $utilization]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$cell_area / ($core_area - $hole_area)}]
verdict placed_utilization [expr {$placed <= $placed_utilization_max && $unplaced == 0}] \
  [format "%.3f, bound %.2f, %d unplaced" $placed $placed_utilization_max $unplaced]

# every pin on its planned side and layer
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_sides $port]} {
    lappend wrong "$name: no planned side"
    continue
  }
  set side [dict get $pin_sides $port]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      }
      if {!$on_edge || $layer ne [dict get $pin_layers $side]} {
        lappend wrong "$name: $layer at [um [$box xMin]] [um [$box yMin]], planned $side"
      }
    }
  }
}
verdict pin_sides [expr {$wrong eq {}}] "[llength $wrong] misplaced [lrange $wrong 0 3]"

# routing layers: the settings, the pins and the supply shapes within M2 to M6
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend outside "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $highest} {
        lappend outside "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M6" && $outside eq {}}] \
  "settings $min_routing_layer to $max_routing_layer, [llength $outside] shapes outside [lrange $outside 0 3]"

# scan chains, traced from each scan input through buffers
proc reach {net} {
  set sinks {}
  set ports {}
  set queue [list $net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  list $sinks $ports
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
set chains 0
set on_chain 0
set faults {}
foreach chain $scan_chains {
  lassign $chain in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set last {}
  set ends {}
  while {1} {
    lassign [reach $net] sinks ends
    if {[llength $sinks] != 1} {
      if {[llength $sinks] > 1} {
        lappend faults "$in_port: fork after $length flops"
      }
      break
    }
    set last [lindex $sinks 0]
    incr length
    if {$length > [llength $scan_flops]} {
      lappend faults "$in_port: loop"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne {} && [lsearch $ends $out_port] >= 0} {
    incr chains
    incr on_chain $length
    if {[string match *stage1* [$last getName]]} {
      lappend faults "$in_port: ends on synchronizer stage [$last getName]"
    }
  } else {
    lappend faults "$in_port: does not reach $out_port after $length flops"
  }
}
# scan enables on scan_en, through its port buffer
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    }
  }
}
foreach flop $scan_flops {
  if {[[$flop findITerm SE] getNet] ni $enable_nets} {
    lappend faults "[$flop getName]: SE not on scan_en"
  }
}
verdict scan_chains [expr {$chains == [llength $scan_chains] && $chains == 1 && $on_chain == [llength $scan_flops] && $plain_flops == 0 && $faults eq {}}] \
  "$chains chain, $on_chain of [llength $scan_flops] scan flops, $plain_flops unscanned flops, faults: [expr {$faults eq {} ? "none" : [lrange $faults 0 3]}]"

# macros in R0 or a mirror of it, none expected
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
verdict macro_orientation [expr {$turned eq {}}] "$macros macros, [llength $turned] turned"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
