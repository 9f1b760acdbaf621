source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

puts "kit cells held: [llength $kit_cells]"

# the netlist's cells, which set the spare count
set netlist_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "efpga_tile" && ![string match TAPCELL* $master]} {
    incr netlist_cells
  }
}

# synthesis buffers go, the resizer buffers again after placement. The repeaters are buffers
# too, and remove_buffers takes them despite dont_touch, so the list is given by name.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend synthesis_buffers [$inst getName]
  }
}
set found [get_cells -quiet $synthesis_buffers]
if {[llength $found] != [llength $synthesis_buffers]} {
  error "synthesis buffers: [llength $synthesis_buffers] listed, [llength $found] found"
}
if {$found ne {}} {
  remove_buffers $found
}
source flow/common/scan_swap.tcl

# Scan flops were barred so that synthesis maps none. Once swapped they may be resized, since
# the fabric input registers drive the one-cycle south tile pins with nothing but their own delay.
unset_dont_use {SDFH*}

global_placement -density 0.6 -pad_left 1 -pad_right 1 -skip_io

# The frame bus pulls the loader and register port toward the tiles, away from their pins. They
# and the clock control are placed again, alone, with the rest of the core blocked except the
# west strip.
set west_units {u_loader/* u_regport/* u_run_ctrl/* u_cfg_reset.* u_clock_ctrl/* u_fabric_reset.*}
set core [$block getCoreArea]
set halo [expr {round($tile_halo * $dbu)}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efpga_tile"} {
    set box [$inst getBBox]
    lappend xs [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    lappend ys [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set xs [lsort -integer -index 0 -unique $xs]
set ys [lsort -integer -index 0 -unique $ys]

set west_edge [lindex $xs 0 0]

# On a taller array the clock control keeps its place from the first pass, between the tiles and the
# fabric I/O registers that it drives, where the tile pins lie beyond its reach from the west strip.
set fclk_pin [[lindex [[$block findBTerm fclk] getBPins] 0] getBBox]
set strip_x [expr {([$core xMin] + $west_edge) / 2.0}]
set strip_y [expr {([$fclk_pin yMin] + [$fclk_pin yMax]) / 2.0}]
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efpga_tile"} {
    continue
  }
  foreach pin {frst fphase} {
    set box [[$inst findITerm $pin] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $strip_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $strip_y)}]
    set farthest [expr {max($farthest, $distance / $dbu)}]
  }
}
if {$farthest > $clock_control_reach} {
  set west_units [lsearch -all -inline -not -exact $west_units u_clock_ctrl/*]
}
puts [format "west strip: farthest frst or fphase pin %.1f um from the strip, clock control %s" $farthest \
  [expr {"u_clock_ctrl/*" in $west_units ? "in the strip" : "kept in place"}]]

# blockages fill the gaps between the tiles' halos east of the west strip, without overlapping
# them, since the placer counts an overlap twice and then finds no free area
set gaps_y [list [list [$core yMin] [lindex $ys 0 0]]]
for {set i 0} {$i < [llength $ys] - 1} {incr i} {
  lappend gaps_y [list [lindex $ys $i 1] [lindex $ys [expr {$i + 1}] 0]]
}
lappend gaps_y [list [lindex [lindex $ys end] 1] [$core yMax]]
set gaps_x {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  lappend gaps_x [list [lindex $xs $i 1] [lindex $xs [expr {$i + 1}] 0]]
}
lappend gaps_x [list [lindex [lindex $xs end] 1] [$core xMax]]
set blockages {}
foreach gap $gaps_y {
  if {[lindex $gap 1] > [lindex $gap 0]} {
    lappend blockages [odb::dbBlockage_create $block $west_edge [lindex $gap 0] [$core xMax] [lindex $gap 1]]
  }
}
foreach band $ys {
  foreach gap $gaps_x {
    lappend blockages [odb::dbBlockage_create $block [lindex $gap 0] [lindex $band 0] [lindex $gap 1] [lindex $band 1]]
  }
}
set held {}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set west 0
  foreach pattern $west_units {
    if {[string match $pattern [$inst getName]]} {
      set west 1
      break
    }
  }
  if {$west} {
    $inst setPlacementStatus NONE
    incr moved
  } else {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "west strip: $moved cells placed again, [llength $held] held"
# Dense, so that the loader's paths stay short in the narrow strip. Overflow stalls near 0.14
# there while the wire length keeps growing, so the placer stops at 0.2 and legalization does
# the rest.
set phi_coef [expr {1 + ($west_phi_coef - 1) * 2 / [llength $ys]}]
puts "west strip: density penalty growing by up to $phi_coef an iteration"
global_placement -density $west_density -overflow 0.2 -max_phi_coef $phi_coef -pad_left 1 -pad_right 1 -skip_io
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Spare clusters are spread along the west strip over the span of the loader's and register port's
# flops, on cfgclk, and along the south strip over the span of the fabric I/O registers, on the
# ungated fclk. The west cluster nearest the clock control has one flop on fclk for it, since the
# nearest south cluster lies 55 um away. Their flops join the chains of their clock.
proc flop_span {patterns axis} {
  set low inf
  set high -inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
        set low [expr {min($low, $centre)}]
        set high [expr {max($high, $centre)}]
        break
      }
    }
  }
  if {$low == inf} {
    error "spares: no flop matches $patterns"
  }
  return [list [expr {$low / $::dbu}] [expr {$high / $::dbu}]]
}

source flow/common/spares.tcl
set cluster_cells [expr {[llength $spare_cells] + 1}]
set spare_clusters [expr {round($spare_share * $spare_growth * $netlist_cells / $cluster_cells)}]
set spare_clusters_west [expr {round($spare_west_share * $spare_clusters)}]
set spare_clusters_south [expr {$spare_clusters - $spare_clusters_west}]
puts "spares: $spare_clusters clusters of $cluster_cells cells for $netlist_cells netlist cells,\
  $spare_clusters_west west and $spare_clusters_south south"
set scan_enable_net [[$block findBTerm scan_en] getNet]
set west_x [expr {([$core xMin] + $west_edge) / 2.0 / $dbu}]
lassign [flop_span {u_loader/* u_regport/*} y] west_y0 west_y1
set control_y [lindex [flop_span {u_clock_ctrl/*} y] 0]
set configuration_port_net [[$block findBTerm cfgclk] getNet]
set fabric_port_net [[$block findBTerm fclk] getNet]
set west_ys {}
for {set i 0} {$i < $spare_clusters_west} {incr i} {
  lappend west_ys [expr {$west_y0 + ($i + 0.5) * ($west_y1 - $west_y0) / $spare_clusters_west}]
}
set nearest_west [lindex [lsort -real -index 1 [lmap i [lsearch -all $west_ys *] {
  list $i [expr {abs([lindex $west_ys $i] - $control_y)}]}]] 0 0]
for {set i 0} {$i < $spare_clusters_west} {incr i} {
  set clocks [expr {$i == $nearest_west ? [list $configuration_port_net $fabric_port_net] : $configuration_port_net}]
  spare_cluster spare_west_$i [list $west_x [lindex $west_ys $i]] $clocks $scan_enable_net
}
set south_y [expr {([$core yMin] + [lindex $ys 0 0]) / 2.0 / $dbu}]
lassign [flop_span {u_fabric_io/*} x] south_x0 south_x1
for {set i 0} {$i < $spare_clusters_south} {incr i} {
  set x [expr {$south_x0 + ($i + 0.5) * ($south_x1 - $south_x0) / $spare_clusters_south}]
  spare_cluster spare_south_$i [list $x $south_y] [[$block findBTerm fclk] getNet] $scan_enable_net
}

# The cfgclk reset synchronizer drives the tiles' crst pins across the die, which pulled it out of the
# west strip in both passes, into the channel beside the farthest tile, 270 um from the other cfgclk
# flops. The clock tree builder then gave it a branch of its own straight from the port, 400 ps ahead
# of the delayed register branch. It goes beside its reset port, one flop a row, and keeps that place
# in the incremental pass. Its place is set ahead of the scan chains, which are ordered by place.
set reset_pin [[lindex [[$block findBTerm cfgclk_rst_n] getBPins] 0] getBBox]
set reset_x [expr {[$core xMin] + round(($west_edge - [$core xMin]) / 2.0 / 54) * 54}]
set reset_y [expr {[$core yMin] + round((([$reset_pin yMin] + [$reset_pin yMax]) / 2.0 - [$core yMin]) / 270) * 270}]
set held {}
foreach name {u_cfg_reset.stage1$_DFF_P_ u_cfg_reset.rst$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cfgclk reset synchronizer: no flop $name"
  }
  $inst setLocation $reset_x [expr {$reset_y - 270 * [llength $held]}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}

source flow/efpga_top/scan_stitch.tcl
global_placement -density 0.6 -pad_left 1 -pad_right 1 -incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The scan swap replaced every flop, which dropped the exceptions that name them, so the
# constraints are read again.
read_sdc $::env(SDC)

# scan enable is held at 0 in the functional mode, but it switches in shift and needs buffering
unset_case_analysis [get_ports {scan_en scan_mode}]

# every switching port gets a buffer of its own, beside its pin
buffer_ports -inputs -outputs
estimate_parasitics -placement
# margins clear the slews that the 5% derate puts just over the limit
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
source flow/efpga_top/report.tcl
write_db $::env(OUTPUT)
