source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
source flow/efpga_top/lead_search.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# The tiles' clock latency comes from their view, and without it the fabric clock can't be balanced.
if {$tile_view eq ""} {
  error "clock tree: no timing view of the tile"
}

# insertion delay of a tile clock pin, from the view's max_clock_tree_path arc
proc tile_insertion {pin} {
  global tile_view
  set file [open $tile_view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "clock tree: the tile view has no pin $pin"
  }
  set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*(?:index_1\([^)]*\);\s*)?values\("\s*([-0-9.eE]+)} $body -> value]} {
    return $value
  }
  if {[info exists ::env(TILE_LATENCY)]} {
    source $::env(TILE_LATENCY)
    if {[info exists tile_latency($pin)]} {
      puts "clock tree: the tile view gives $pin no insertion delay, $tile_latency($pin) ps measured on the routed tile"
      return $tile_latency($pin)
    }
  }
  error "clock tree: no insertion delay for the tile pin $pin"
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# point at a distance along a path of straight legs, in um
proc along {path distance} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length > 0 ? $distance / $length : 0.0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

# a cell centred on a point, on the site grid; legalization moves it off the tiles' halos later
proc place_cell {inst point} {
  global block
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {[to_dbu [lindex $point 0]] - [$master getWidth] / 2}]
  set y [expr {[to_dbu [lindex $point 1]] - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / 54 * 54}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / 270 * 270}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer on net input at a point, driving a new net
proc clock_buffer {name master input point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  place_cell $inst $point
  return $output
}

# buffers along a path, the last one at its end
proc clock_chain {prefix master input path} {
  set count [expr {max(1, round([path_length $path] / $::trunk_spacing))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set net [clock_buffer ${prefix}_$i $master $net [along $path [expr {$i * [path_length $path] / $count}]]]
  }
  return $net
}

# one more buffer in front of a cell's input, beside the cell
proc add_delay {inst name} {
  global delay_buffer
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $delay_buffer] $name]
  set output [clock_net ${name}_out]
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $iterm connect $output
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# clock pins of the top's own flops on a clock
proc register_clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] ne "efpga_tile"} {
      lappend pins [get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return [concat {*}$pins]
}

# H-tree from a net to one clock pin of every tile. The centre buffer drives the rows, which are
# halved down to single rows, each half from a buffer midway between its rails; a rail buffer per row
# drives a branch buffer per pair of columns, each branch with two tiles.
proc tile_htree {clock pin input} {
  global block dbu clock_buffer rail_offset htree
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "efpga_tile"} {
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      lappend tile_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  set xs [lsort -real -unique [lmap tile_pin $tile_pins {lindex $tile_pin 1}]]
  set ys [lsort -real -unique [lmap tile_pin $tile_pins {lindex $tile_pin 2}]]
  set columns [llength $xs]
  set rows [llength $ys]
  if {$columns * $rows != [llength $tile_pins] || $columns % 2} {
    error "clock tree: [llength $tile_pins] tile $pin pins are not on a grid of pairs of columns ($columns x $rows)"
  }
  set middle [expr {$columns / 2}]
  set centre_x [expr {([lindex $xs [expr {$middle - 1}]] + [lindex $xs $middle]) / 2}]
  set branch_xs {}
  for {set column 0} {$column < $columns} {incr column 2} {
    lappend branch_xs [expr {([lindex $xs $column] + [lindex $xs [expr {$column + 1}]]) / 2}]
  }
  set rail_ys [lmap y $ys {expr {$y - $rail_offset}}]
  set centre_y [expr {[tcl::mathop::+ {*}$rail_ys] / double($rows)}]

  foreach tile_pin $tile_pins {
    [lindex $tile_pin 0] disconnect
  }
  set htree [dict create clock $clock tile_pins $tile_pins xs $xs ys $ys branch_xs $branch_xs rail_ys $rail_ys \
    centre_x $centre_x leaves 0]
  set centre_net [clock_buffer ${clock}_centre $clock_buffer $input [list $centre_x $centre_y]]
  htree_rows [lsearch -all $ys *] $centre_net
  if {[dict get $htree leaves] != $columns * $rows} {
    error "clock tree: [dict get $htree leaves] tile $pin pins on the H-tree"
  }
  return [list $centre_x [lindex $rail_ys [expr {$rows / 2}]] $centre_y]
}

# the rows of a net's part of the H-tree: a rail and its branches for one row, else each half of
# the rows, from a buffer of its own where the half holds more than one
proc htree_rows {rows input} {
  global htree clock_buffer
  set clock [dict get $htree clock]
  if {[llength $rows] == 1} {
    set row [lindex $rows 0]
    set row_y [lindex [dict get $htree ys] $row]
    set rail_y [lindex [dict get $htree rail_ys] $row]
    set rail_net [clock_buffer ${clock}_rail_$row $clock_buffer $input [list [dict get $htree centre_x] $rail_y]]
    set pair 0
    foreach branch_x [dict get $htree branch_xs] {
      set branch_net [clock_buffer ${clock}_branch_${row}_$pair $clock_buffer $rail_net [list $branch_x $rail_y]]
      set pair_xs [lrange [dict get $htree xs] [expr {2 * $pair}] [expr {2 * $pair + 1}]]
      foreach tile_pin [dict get $htree tile_pins] {
        lassign $tile_pin iterm x y
        if {$y == $row_y && $x in $pair_xs} {
          $iterm connect $branch_net
          dict incr htree leaves
        }
      }
      incr pair
    }
    return
  }
  set half [expr {[llength $rows] / 2}]
  foreach part [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]] {
    if {[llength $part] == 1} {
      htree_rows $part $input
      continue
    }
    set part_ys [lmap row $part {lindex [dict get $htree rail_ys] $row}]
    set part_net [clock_buffer ${clock}_rows_[lindex $part 0]_[lindex $part end] $clock_buffer $input \
      [list [dict get $htree centre_x] [expr {[tcl::mathop::+ {*}$part_ys] / double([llength $part])}]]]
    htree_rows $part $part_net
  }
}

# The register branch gets buffers until its mean arrival comes within the tolerance of the tiles'
# pins plus their insertion delay less the lead, or the H-tree gets them if the tiles are late. It
# stops at the first step past the balance point.
proc balance {clock register_inst trunk_inst latency lead tolerance} {
  set tile_pins [get_pins *u_tile/$clock]
  set register_pins [register_clock_pins $clock]
  set last_sign 0
  for {set step 0} {$step < 80} {incr step} {
    estimate_parasitics -placement
    set tile_arrival [expr {[mean_arrival $tile_pins] + $latency}]
    set register_arrival [mean_arrival $register_pins]
    set gap [expr {$tile_arrival - $lead - $register_arrival}]
    puts [format "clock tree: %s step %d, tile latches %.1f ps, top registers %.1f ps, lead %.1f ps" \
      $clock $step $tile_arrival $register_arrival $lead]
    set sign [expr {$gap > 0 ? 1 : -1}]
    if {abs($gap) <= $tolerance || ($last_sign != 0 && $sign != $last_sign)} {
      return
    }
    set last_sign $sign
    if {$gap > 0} {
      add_delay $register_inst ${clock}_register_delay_$step
    } else {
      add_delay $trunk_inst ${clock}_trunk_delay_$step
    }
  }
  error "clock tree: $clock did not balance"
}

# The lead that whole steps reach lies anywhere within half a step of its aim, 18 to 52 ps. The
# fabric input registers' setup into the south tile pins wants the upper part, the macro's fclk skew
# the lower, so the lead is trimmed into a window: one more step on the branch if it is above the
# window, then the branch's delay buffers swapped one at a time to the faster threshold, each of
# which brings the registers' clock earlier, until it is no longer under it. Where the lead still
# ends outside the window, the delay buffers, the H-tree's centre buffer and the root gate are
# searched for the combination of thresholds that comes nearest its centre.
proc lead_now {clock latency} {
  estimate_parasitics -placement
  set tile_arrival [expr {[mean_arrival [get_pins *u_tile/$clock]] + $latency}]
  return [expr {$tile_arrival - [mean_arrival [register_clock_pins $clock]]}]
}

proc trim_lead {clock register_inst latency low high} {
  global block trim_buffer
  set lead [lead_now $clock $latency]
  puts [format "clock tree: %s lead %.1f ps, window %.1f to %.1f ps" $clock $lead $low $high]
  if {$lead > $high} {
    add_delay $register_inst ${clock}_register_delay_trim
    set lead [lead_now $clock $latency]
    puts [format "clock tree: %s one more step, lead %.1f ps" $clock $lead]
  }
  set fast [[ord::get_db] findMaster $trim_buffer]
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match "${clock}_register_delay_*" [$inst getName]]} {
      lappend delays [$inst getName]
    }
  }
  foreach name [lsort -dictionary $delays] {
    if {$lead >= $low} {
      break
    }
    set inst [$block findInst $name]
    $inst swapMaster $fast
    set before $lead
    set lead [lead_now $clock $latency]
    puts [format "clock tree: %s %s to %s, lead %.1f ps (%.1f ps more)" $clock $name $trim_buffer $lead \
      [expr {$lead - $before}]]
  }
  if {$lead < $low || $lead > $high} {
    set names [concat [lsort -dictionary $delays] ${clock}_centre u_root_gate.u_icg]
    set lead [reach_window "clock tree: $clock" $names [list lead_now $clock $latency] threshold_swap $low $high]
  }
  if {$lead < $low || $lead > $high} {
    error [format "clock tree: %s lead %.1f ps outside %.1f to %.1f ps" $clock $lead $low $high]
  }
}

proc clock_summary {clock latency} {
  set arrivals [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
  set tiles [lmap pin [get_pins *u_tile/$clock] {expr {[get_property $pin arrival_max_rise] + $latency}}]
  puts [format "clock report: %s, %d top registers, mean %.1f ps, min %.1f, max %.1f, widest from the mean %.1f ps" \
    $clock [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]
  puts [format "clock report: %s, tile latches (pin plus %.1f ps) min %.1f ps, max %.1f ps" \
    $clock $latency [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}

# the top's own flops of a clock, and where they lie
proc clock_registers {net skip} {
  global dbu
  set iterms {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && [[$inst getMaster] getName] ne "efpga_tile"} {
      lappend iterms $iterm
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  return [list $iterms [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]]
}

# a chain from a point to the middle of the registers, which then hang on its end
proc register_branch {clock input start registers centre} {
  global clock_buffer
  foreach iterm $registers {
    $iterm disconnect
  }
  set path [list $start [list [lindex $start 0] [lindex $centre 1]] $centre]
  set net [clock_chain ${clock}_register $clock_buffer $input $path]
  foreach iterm $registers {
    $iterm connect $net
  }
  return $net
}

# The tree builder's sink clustering puts long stretches of the thin south strip on one leaf (140 um
# with the spare flops in, near 90 ps of clock slew at SS), and moving its leaves afterwards unbalanced
# the tree by up to 110 ps. So the fclk branch's leaves are built first: its sinks, taken along the
# strips (the west strip north to south, then the south strip west to east), are cut into groups of
# at most the leaf fanout, sizes one apart at most, and each group gets a leaf buffer beside the sink
# nearest its centre, which lies in a strip. The tree builder then builds the branch above them.
proc build_leaves {net clock} {
  global block dbu west_strip leaf_fanout leaf_buffer
  set west_edge [expr {[[$block getCoreArea] xMin] + $west_strip * $dbu}]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre_of [$iterm getInst]] x y
    lappend keyed [list $iterm [expr {$x < $west_edge ? -$y : $x}] $x $y]
  }
  set keyed [lsort -real -index 1 $keyed]
  set total [llength $keyed]
  set count [expr {int(ceil($total / double($leaf_fanout)))}]
  set start 0
  for {set group 0} {$group < $count} {incr group} {
    set end [expr {round(($group + 1) * $total / double($count))}]
    set members [lrange $keyed $start [expr {$end - 1}]]
    set start $end
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 2]}]
      set sum_y [expr {$sum_y + [lindex $member 3]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set nearest [lindex [lsort -real -index 1 [lmap member $members {
      list $member [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]}]] 0 0]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] ${clock}_leaf_$group]
    set leaf_net [clock_net ${clock}_leaf_${group}_out]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    place_cell $leaf [list [expr {[lindex $nearest 2] / $dbu}] [expr {[lindex $nearest 3] / $dbu}]]
  }
  puts "clock tree: $clock, $total sinks on $count leaves built along the strips"
}

# The tree builder drives the built leaves from a few long nets, so their arrivals spread by some
# 40 ps. Each leaf gets as many delay buffers in front of it as whole delay steps it is early against
# the latest leaf, so that every leaf ends within half a step of it.
proc equalize_leaves {clock} {
  global block delay_buffer delay_step
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_leaf_* [$inst getName]] && [[$inst getMaster] getName] ne $delay_buffer} {
      lappend leaves $inst
    }
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf $leaves {
    set pins [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"]
    lappend arrivals [list $leaf [mean_arrival $pins]]
  }
  set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 1}]]
  set added 0
  foreach pair $arrivals {
    lassign $pair leaf arrival
    set steps [expr {round(($latest - $arrival) / $delay_step)}]
    for {set step 0} {$step < $steps} {incr step} {
      add_delay $leaf [$leaf getName]_delay_$step
      incr added
    }
  }
  estimate_parasitics -placement
  set after [lmap leaf $leaves {mean_arrival [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"]}]
  puts [format "clock tree: %s leaves from %.1f to %.1f ps, %d delays added, then from %.1f to %.1f ps" $clock \
    $earliest $latest $added [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}

# With a sink count one above a multiple of the leaf size, the tree builder hangs the odd sink on a
# higher level, about 50 ps early, so such a sink joins its nearest leaf.
proc join_stray_sinks {root_net} {
  global block
  set root [$root_net getName]
  set leaves {}
  set strays {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name ne $root && ![string match clknet_*_${root} $name]} {
      continue
    }
    if {[string match clknet_leaf_* $name]} {
      lappend leaves $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend strays $iterm
      }
    }
  }
  foreach iterm $strays {
    lassign [centre_of [$iterm getInst]] x y
    set nearest [lindex [lsort -real -index 1 [lmap net $leaves {list $net [distance_to_driver $net $x $y]}]] 0 0]
    $iterm disconnect
    $iterm connect $nearest
    puts "clock tree: [[$iterm getInst] getName] moved to [$nearest getName]"
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_to_driver {net x y} {
  lassign [centre_of [net_driver $net]] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# buffers along a trunk, its last leg ending at the die centre
proc trunk {clock input path} {
  global block clock_buffer trunk_spacing
  set count [expr {max(1, round([path_length $path] / $trunk_spacing))}]
  set net $input
  for {set i 1} {$i < $count} {incr i} {
    set net [clock_buffer ${clock}_trunk_$i $clock_buffer $net [along $path [expr {$i * [path_length $path] / $count}]]]
  }
  return $net
}

proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: [$net getName] has no driver"
}

# H-trees to the tiles, each fed by a trunk from its port along the channel between the tile rows
lassign [tile_htree fclk fclk [odb::dbNet_create $block fclk_htree]] centre_x rail_y centre_y
lassign [tile_htree cfgclk cfgclk [odb::dbNet_create $block cfgclk_htree]] centre_x rail_y centre_y
set centre [list $centre_x $centre_y]
proc trunk_path {port} {
  global rail_y centre_x centre_y
  set y [port_y $port]
  return [list [list 0.0 $y] [list 1.5 $y] [list 1.5 $rail_y] [list $centre_x $rail_y] [list $centre_x $centre_y]]
}

# fabric clock
# The trunk carries fclk to the die centre, where the root gate feeds the tiles' H-tree and a chain
# feeds the top's own flops. Their tree is delayed until it matches the tiles' latches, since every
# fabric I/O path runs between the two, and the trunk is common to both.
set fabric_port_net [[$block findBTerm fclk] getNet]
set root_gate [$block findInst u_root_gate.u_icg]
lassign [clock_registers $fabric_port_net $root_gate] fabric_registers fabric_centre
puts "clock tree: [llength $fabric_registers] fclk flops around $fabric_centre"
set fabric_split [trunk fclk $fabric_port_net [trunk_path fclk]]
[$root_gate findITerm CLK] disconnect
[$root_gate findITerm CLK] connect $fabric_split
place_cell $root_gate $centre
set gated_net [[$root_gate findITerm GCLK] getNet]
set htree_input [$block findNet fclk_htree]
foreach iterm [$htree_input getITerms] {
  $iterm disconnect
  $iterm connect $gated_net
}
odb::dbNet_destroy $htree_input
set fabric_register_net [register_branch fclk $fabric_split $centre $fabric_registers $fabric_centre]
set fabric_tile_start [$block findInst fclk_centre]

# configuration clock
# Its flops lie beside the port, so their chain starts there and the trunk serves the tiles alone.
set configuration_port_net [[$block findBTerm cfgclk] getNet]
lassign [clock_registers $configuration_port_net NULL] configuration_registers configuration_centre
puts "clock tree: [llength $configuration_registers] cfgclk flops around $configuration_centre"
set configuration_trunk [trunk cfgclk $configuration_port_net [trunk_path cfgclk]]
set htree_input [$block findNet cfgclk_htree]
foreach iterm [$htree_input getITerms] {
  $iterm disconnect
  $iterm connect $configuration_trunk
}
odb::dbNet_destroy $htree_input
set configuration_register_net [register_branch cfgclk $configuration_port_net \
  [list 4.0 [port_y cfgclk]] $configuration_registers $configuration_centre]
set configuration_tile_start [$block findInst cfgclk_centre]

# register trees
set fabric_register_end [net_driver $fabric_register_net]
set configuration_register_end [net_driver $configuration_register_net]
# One run of the tree builder takes both branches: a second run in the same session stops in its
# characterization (CTS-0065).
build_leaves $fabric_register_net fclk
clock_tree_synthesis -clk_nets "[$fabric_register_net getName] [$configuration_register_net getName]" \
  -root_buf $clock_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_fanout \
  -sink_clustering_max_diameter $leaf_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets
# The tree builder clones a net's driver for sinks beyond its longest wire and feeds the clone from the
# driver's input, which would take them off the delayed register branch.
foreach inst [$block getInsts] {
  if {[string match clone_*_register_* [$inst getName]]} {
    error "clock tree: the tree builder split the register branch at [$inst getName]"
  }
}
join_stray_sinks $configuration_register_net
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
equalize_leaves fclk

# balance, then legalize the delay buffers
set fabric_latency [tile_insertion fclk]
set configuration_latency [tile_insertion cfgclk]
balance fclk $fabric_register_end $fabric_tile_start $fabric_latency $fabric_register_lead $fabric_register_tolerance
trim_lead fclk $fabric_register_end $fabric_latency $fabric_lead_low $fabric_lead_high
balance cfgclk $configuration_register_end $configuration_tile_start $configuration_latency 0.0 $balance_tolerance
detailed_placement
estimate_parasitics -placement
clock_summary fclk $fabric_latency
clock_summary cfgclk $configuration_latency
report_worst_slack -max
report_worst_slack -min

# timing repair at the slow and the fast corner, setup with scan_en held at 0 as in operation
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Shift paths get hold repair too, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# new buffers join the supplies
suppress_message ODB 383
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
clock_summary fclk $fabric_latency
clock_summary cfgclk $configuration_latency
source flow/efpga_top/report.tcl
write_db $::env(OUTPUT)
