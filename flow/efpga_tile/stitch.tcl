source flow/common/open.tcl
source flow/efpga_tile/settings.tcl

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare clusters go north of the frame register and decode, which also hold the chain's ends, and
# among the four pulse generators. Their flops run on cfgclk, as the frame register does.
proc centroid {pattern} {
  global block dbu
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

source flow/common/spares.tcl
set configuration_clock [[$block findBTerm cfgclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [centroid u_frame*] frame_x frame_y
spare_cluster spare_frame [list $frame_x [expr {$frame_y + 5.0}]] $configuration_clock $scan_enable
spare_cluster spare_pulse [centroid *u_pgen*] $configuration_clock $scan_enable

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

foreach chain $scan_chains {
  lassign $chain in_port out_port
  set in_term [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]

  # nearest neighbour order from the scan input pin
  set here [centre [$in_term getBBox]]
  set left $scan_flops
  set order {}
  while {$left ne {}} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [[lindex $left $i] getLocation] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set here [$flop getLocation]
    set left [lreplace $left $best $best]
  }

  # A chain that ends on a synchronizer's first stage would hand scan_out an asynchronous sample,
  # so such a flop moves ahead of the last ordinary one.
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    if {![string match *stage1* [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i != [llength $order] - 1} {
    set last [lindex $order $i]
    set order [concat [lreplace $order $i $i] [list $last]]
  }

  # scan input to the first flop, each QN to the next SI
  set previous [$in_term getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the scan output leaves its constant driver for the last QN
  set old_net [$out_term getNet]
  $out_term disconnect
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  $out_term connect $previous
  puts "stitch: chain $in_port to $out_port, [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}

write_db $::env(OUTPUT)
