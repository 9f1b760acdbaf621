# floorplan, in um
set west_strip 20.0
set south_strip 12.0
set north_strip 4.0
set east_strip 4.0
set channel_max 10.0
set tile_halo 1.08
set tap_distance 25

# placement
set west_density 0.8

# tile origins sit on the site grid and on the M4 and M5 tracks, so that the tile pins are on
# the top's tracks
set tile_grid_x 0.432
set tile_grid_y 2.16

# monitor hole, as in the tile
set hole_size 12.0
set hole_centre {0.75 0.75}

# routing
set min_routing_layer M2
set max_routing_layer M7

# pins
set pin_pitch 0.384

# power grid
set rail_width 0.018
set m7_width 0.544
set m7_spacing 2.0
set m7_straps_per_tile 9
set mesh_width 1.6
set mesh_pitch 10.0

# scan chains of the top flops: scan input, scan output, clock
set scan_chains {
  {scan_in[0] scan_out[0] cfgclk}
  {scan_in[2] scan_out[2] fclk}
  {scan_in[3] scan_out[3] fclk}
}
