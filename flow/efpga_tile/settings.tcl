# floorplan
set utilization 0.50
set placed_utilization_max 0.62
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set hole_size 12.0
set hole_centre {0.75 0.75}
set hole_layers {M1 M2 M3 M4 M5 M6}
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6

# pins
set pin_pitch 0.192
set pin_length 0.4
set track_width 20
set pin_sides {
  chan_n_in north chan_n_out north
  chan_s_in south chan_s_out south
  chan_e_in east chan_e_out east
  chan_w_in west chan_w_out west
  frame_data south frame_addr south frame_we south
  fclk south cfgclk south frst south crst south fphase south
  scan_en south scan_mode south scan_in south scan_out south
}
set pin_layers {north M5 south M5 east M4 west M4}

# power grid
set straps_per_quadrant 4
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set core_fraction 0.5
set hole_ring_gap 0.4

# placement
set place_density 0.60

# scan: one chain from scan_in to scan_out
set scan_chains {{scan_in scan_out}}
