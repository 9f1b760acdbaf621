source flow/common/open.tcl
source flow/efpga_tile/settings.tcl

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
