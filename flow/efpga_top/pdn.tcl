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

# The east strip is narrower than a strap pitch, so it gets a pair of its own, as near the centre of
# the rows that the strip keeps beside the tiles' halo as pdngen allows. A pair centred on the strip left one strap west of
# those rows, and pdngen then repaired the channel with a narrow strap whose single-cut stacks bent
# M5. pdngen puts a strap 0.16 um east of its offset on this grid.
set core_box [$block getCoreArea]
set east_rows_x0 [$core_box xMax]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] > [lindex $tile_x end] + $tile_width} {
    set east_rows_x0 [expr {min($east_rows_x0, [$row_box xMin])}]
  }
}
set east_rows_x0 [expr {$east_rows_x0 / double($dbu)}]
set east_rows_x1 [expr {[$core_box xMax] / double($dbu)}]
set east_spacing 0.4
set east_centre [expr {($east_rows_x0 + $east_rows_x1) / 2.0}]
# pdngen refuses an offset that leaves the pair less than its width from the core's east edge
set east_offset_max [expr {([$core_box dx] / double($dbu)) - 2 * $m7_width - $east_spacing - 0.05}]
set east_offset [expr {min($east_centre - $m7_width - $east_spacing / 2.0 - 0.16, $east_offset_max)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $east_spacing -pitch $m7_pitch \
  -number_of_straps 1 -offset $east_offset

# M8 and M9 mesh, pairs centred on the rows and columns of the bump checkerboard
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [pair_offset [expr {$die_height / 2}] $mesh_width $mesh_spacing $mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [pair_offset [expr {$die_width / 2}] $mesh_width $mesh_spacing $mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 are kept to four cuts, since their wide M3 and M4 bars across the
# routing direction left a spacing violation beside a pin that the router could not clear. Their stock
# V6 arrays stand 34 nm apart where the rules want 45, so the cuts get the pitch of the tiles' M6 to
# M7 arrays below.
add_pdn_connect -grid core -layers {M2 M7} -max_columns 4 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the stock via arrays between M8 and M9 break the cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins join the M7 straps that cross them. The stock V6 arrays stand
# 34 nm apart where the rules want 45.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells efpga_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# both straps of the east pair stand on the east rows, with room for a four-cut stack
foreach net {VDD VSS} {
  set on_rows 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      set x0 [expr {[$shape xMin] / double($dbu)}]
      set x1 [expr {[$shape xMax] / double($dbu)}]
      if {$x0 > [lindex $tile_x end] / double($dbu) + $tile_width / double($dbu) \
          && min($x1, $east_rows_x1) - max($x0, $east_rows_x0) >= 0.3} {
        incr on_rows
      }
    }
  }
  if {$on_rows != 1} {
    error "east strip: $on_rows $net straps on the rows from $east_rows_x0 to $east_rows_x1 um, not one"
  }
}

# every cell and tile pin must reach the M9 straps
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
