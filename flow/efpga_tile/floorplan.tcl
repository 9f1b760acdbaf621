source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
puts "kit cells held: [llength $kit_cells]"

# square core at the starting utilization, with the hole added
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_side [expr {ceil(sqrt($cell_area / $utilization + $hole_size * $hole_size) / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: %d instances, cell area %.1f um2, core %.2f um, die %.2f um" \
  [llength [$block getInsts]] $cell_area $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# monitor hole
set hole_x [expr {round(([lindex $hole_centre 0] * $die_side - $hole_size / 2) / $site_width) * $site_width}]
set hole_y [expr {round(([lindex $hole_centre 1] * $die_side - $hole_size / 2) / $row_height) * $row_height}]
set hole [list $hole_x $hole_y [expr {$hole_x + $hole_size}] [expr {$hole_y + $hole_size}]]
set hole_dbu [lmap value $hole {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$hole_dbu
foreach layer $hole_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$hole_dbu
}
puts "monitor hole: $hole"

# Rows stop at the hole's sides, so that end caps close them there. A row whose edge lies on the
# hole's edge is cut too, because the hole cuts the rail on that edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $hole_dbu 1] || [$box yMin] > [lindex $hole_dbu 3]} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {([lindex $hole_dbu 0] - [$box xMin]) / $pitch}]
  set east_x [expr {[$box xMin] + int(ceil(double([lindex $hole_dbu 2] - [$box xMin]) / $pitch)) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $pitch
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]

# synthesis buffers go, the resizer buffers again after placement
remove_buffers

write_db $::env(OUTPUT)
