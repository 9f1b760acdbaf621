source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile pitch, from the placed tiles
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efpga_tile"} {
    lappend tile_x [[$inst getBBox] xMin]
    set tile_width [[$inst getMaster] getWidth]
  }
}
set tile_x [lsort -integer -unique $tile_x]
set tile_pitch [expr {([lindex $tile_x 1] - [lindex $tile_x 0]) / double($dbu)}]
set channel_centre [expr {([lindex $tile_x 0] + $tile_width + [lindex $tile_x 1]) / 2.0 / $dbu}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# strap pairs are centred on a point: VDD to the west or south, VSS to the east or north
proc pair_offset {centre width spacing pitch} {
  set offset [expr {fmod($centre - $width - $spacing / 2.0, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# rails in the strips and channels, M7 across tiles and channels. The M7 pitch divides the
# tile pitch, so that a pair runs down the middle of every channel and of the west strip.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
set m7_pitch [expr {$tile_pitch / $m7_straps_per_tile}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [pair_offset $channel_centre $m7_width $m7_spacing $m7_pitch]

# the east strip is narrower than a strap pitch, so it gets a pair of its own
set east_edge [expr {([lindex $tile_x end] + $tile_width) / double($dbu)}]
set east_spacing 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $east_spacing -pitch $m7_pitch \
  -number_of_straps 1 \
  -offset [expr {($east_edge + $die_width) / 2.0 - $m7_width - $east_spacing / 2.0}]

# M8 and M9 mesh, pairs centred on the rows and columns of the bump checkerboard
set mesh_spacing 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [pair_offset [expr {$die_height / 2}] $mesh_width $mesh_spacing $mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [pair_offset [expr {$die_width / 2}] $mesh_width $mesh_spacing $mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 are kept to four cuts, since their wide M3 and M4 bars across the
# routing direction left a spacing violation beside a pin that the router could not clear.
add_pdn_connect -grid core -layers {M2 M7} -max_columns 4
add_pdn_connect -grid core -layers {M7 M8}
# the stock via arrays between M8 and M9 break the cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins join the M7 straps that cross them. The stock V6 arrays stand
# 34 nm apart where the rules want 45.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells efpga_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# every cell and tile pin must reach the M9 straps
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
