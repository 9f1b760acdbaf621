# chains by location: each starts at its scan input and takes the nearest free flop next. A
# synchronizer's first stage never ends a chain, so that no scan output is timed from it.
proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a gate goes beside its port, so that the resizer buffers the long side of it
proc place_beside {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [pin_point $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $source $inst
}
dict for {source flops} $domains {
  puts "scan stitch: [llength $flops] flops on $source"
}

# the flops of one clock are shared between its chains, west to east
set groups [dict create]
foreach chain $scan_chains {
  dict lappend groups [lindex $chain 2] $chain
}
dict for {clock chains} $groups {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst [lindex [centre $inst] 0]}]]
  set count [llength $chains]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    set members [lmap pair [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] {lindex $pair 0}]
    lassign [lindex $chains $k] scan_input scan_output
    set input_bterm [$block findBTerm $scan_input]
    set output_bterm [$block findBTerm $scan_output]

    # along the longer side of the chain's cells, so that each hop stays short
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    set ys [lmap inst $members {lindex [centre $inst] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lmap pair [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [centre $inst] $axis]}]] {lindex $pair 0}]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *stage1* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index != $last} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # stitch
    set input_net [$input_bterm getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block $scan_input]
      $input_bterm connect $input_net
    }
    # Both ends are gated by the scan enable, so that the scan ports carry no functional path.
    # The functional constraints bound them at speed, which no chain that spans the die can meet.
    set name [string map {[ "" ] ""} $scan_input]
    set gate [odb::dbInst_create $block $gate_master ${name}_gate]
    [$gate findITerm A] connect $input_net
    [$gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm Y] connect $previous
    place_beside $gate $input_bterm
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    # the last flop may drive a functional port as well, so the scan output has a gate of its own
    set output_net [$output_bterm getNet]
    $output_bterm disconnect
    if {$output_net ne "NULL" && [llength [$output_net getBTerms]] == 0} {
      # a tie cell that drove only scan outputs goes too
      set drivers [$output_net getITerms]
      if {[llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
      }
      if {[llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
    set name [string map {[ "" ] ""} $scan_output]
    # a buffer beside the last flop keeps the long wire to the gate off its output
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_tail]
    [$buffer findITerm Y] connect $previous
    set last_box [[lindex $order end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $gate_master ${name}_gate]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect $scan_enable
    set output_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $output_net
    $output_bterm connect $output_net
    place_beside $buffer $output_bterm
    puts "scan stitch: $scan_input to $scan_output through [llength $order] flops on $clock"
  }
}
