source flow/common/open.tcl
source flow/efpga_tile/settings.tcl

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# global_connect skips cells held by dont_touch, so the hold is lifted while it runs
unset_dont_touch $kit_cells
global_connect
set_dont_touch $kit_cells

# pdngen connects again and would name every held cell
suppress_message ODB 383
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_side [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set obstruction [lindex [$block getObstructions] 0]
set hole_box [$obstruction getBBox]
set hole [lmap value [list [$hole_box xMin] [$hole_box yMin] [$hole_box xMax] [$hole_box yMax]] {expr {$value / double($dbu)}}]

# rails and the base straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Base pairs sit at the same places in every quadrant, so each cluster sees the same grid.
set quadrant [expr {$core_side / 2}]
set strap_pitch [expr {round($quadrant / $straps_per_quadrant / 0.096) * 0.096}]
set m5_offset [expr {$strap_pitch / 2 - ($m5_width + $m5_spacing / 2)}]
set m6_offset [expr {$strap_pitch / 2 - ($m6_width + $m6_spacing / 2)}]
puts [format "pdn: base strap pitch %.3f um" $strap_pitch]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset

# Each cluster core (crossbar and LUT pairs, the middle of its quadrant) switches hardest under the
# power virus, so it gets a strap pair halfway between the base pairs in both directions.
foreach {layer width spacing offset} [list M5 $m5_width $m5_spacing $m5_offset M6 $m6_width $m6_spacing $m6_offset] {
  set half_pair [expr {$width + $spacing / 2}]
  for {set index 0} {$index < 2} {incr index} {
    set band_start [expr {$index * $quadrant + $quadrant * (1 - $core_fraction) / 2 - 0.2}]
    set band_end [expr {$band_start + $quadrant * $core_fraction + 0.4}]
    set centre [expr {$offset + $half_pair + $strap_pitch / 2}]
    set first [expr {$centre + ceil(($band_start - $centre) / $strap_pitch) * $strap_pitch}]
    set count [expr {int(floor(($band_end - $first) / $strap_pitch)) + 1}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch \
      -offset [expr {$first - $half_pair}] -number_of_straps $count
    puts [format "pdn: %s core pairs centred from %.2f um from the core edge, %d pairs" $layer $first $count]
  }
}

# The hole cuts the rails and the straps that cross it. A pair of M5 straps along its west and east
# sides and a pair of M6 straps along its south and north sides close a ring around it, and the cut
# straps end on that ring.
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
foreach offset [list [expr {[lindex $hole 0] - $hole_ring_gap - $m5_pair - $core_west}] [expr {[lindex $hole 2] + $hole_ring_gap - $core_west}]] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $offset -number_of_straps 1
}
foreach offset [list [expr {[lindex $hole 1] - $hole_ring_gap - $m6_pair - $core_south}] [expr {[lindex $hole 3] + $hole_ring_gap - $core_south}]] {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# every cell on both supplies
set floating 0
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "pdn: $floating supply pins unconnected"
}

write_db $::env(OUTPUT)
