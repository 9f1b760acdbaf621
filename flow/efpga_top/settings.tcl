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
# The clock control drives frst and fphase to every tile in one fabric cycle. On the 2 x 4 the farthest
# such pin lies 382 um from the west strip's middle at the height of the fclk pin, and the longest of
# those paths had 90.6 ps of setup at SS on the extracted final layout. At about 1 ps a micron the
# strip holds the clock control only where every such pin lies within this distance.
set clock_control_reach 450.0
# The west pass raises its density penalty by up to this factor an iteration, for a strip along two
# tile rows. A longer strip gives the cells farther to spread, so the factor's excess over 1 falls in
# proportion to the rows. On the 4 x 4 at the stock 1.05 the placer diverged (GPL-0305) with every
# cell pushed into the die's corners, and at 1.035 too; from 1.03 down it placed the strip.
set west_phi_coef 1.05
# Spare clusters of 19 cells hold 2% of the top's final cells. Buffering, repair and the clock trees
# add about a quarter to the synthesized cells (7,687 to 9,537 on the 2 x 4), so the count is taken
# from the netlist. Two fifths of the clusters go to the west strip, beside the loader and the register
# port, and the rest to the south strip, beside the fabric I/O registers.
set spare_share 0.02
set spare_growth 1.25
set spare_west_share 0.4

# tile origins sit on the site grid and on the M4 and M5 tracks, so that the tile pins are on
# the top's tracks
set tile_grid_x 0.432
set tile_grid_y 2.16

# monitor hole, as in the tile
set hole_size 12.0
set hole_centre {0.75 0.75}

# clock tree
# Trunks get a buffer about every 50 um. The H-tree rails run 2.16 um below the tile clock pins,
# in the south strip and in the channel between the tile rows.
set clock_buffer BUFx12_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set delay_buffer BUFx4_ASAP7_75t_R
set delay_step 33.0
set trunk_spacing 50.0
# Leaves of the stock size left one fabric input register at 66 ps of clock slew at TT, over the
# 60 ps limit.
set leaf_fanout 12
set leaf_buffer BUFx8_ASAP7_75t_R
set leaf_diameter 30
set rail_offset 2.16
# The top's flops are balanced to within 30 ps of the tiles' latches, which with 33 ps delay steps
# comes out at full balance. At 90 ps the skew across the macro was 120 ps at SS against the 100 ps
# limit. Full balance costs the fabric input registers' paths to the south tile pins about 60 ps,
# which they have on the current tile views.
set balance_tolerance 30.0
# The fabric I/O registers then lead the tiles' latches by about one delay step, since the input
# registers' one-cycle paths to the south tile pins had only their own delay to spare (+6.7 ps at SS).
# The output registers' paths from the tiles had +241 ps, and the tiles' input hold at FF +175 ps.
# The stop is held to half a step.
set fabric_register_lead 35.0
set fabric_register_tolerance 17.0
# The stop rule left the lead at 18.8 ps on the tile of release 1.2, and the top's setup at SS at
# +13.7 ps; at 51 ps it read +29.2 ps, but the earliest I/O register then comes about 73 ps before the
# latches' mean, where the latest latch (release 1.1 flat timing) lies 35 ps after it, past the
# macro's 100 ps skew. The lead is therefore trimmed to 28 to 38 ps: about +23 to +33 ps of setup,
# and a macro fclk skew of about 85 to 95 ps. The trim swaps the branch's delay buffers to LVT, each
# of which brings its clock earlier.
set fabric_lead_low 28.0
set fabric_lead_high 38.0
set trim_buffer BUFx4_ASAP7_75t_L
# The routed top's H-tree rows are balanced to within this, by LVT swaps of the late row's buffers
# (flow/efpga_top/clock_trim.tcl). On the release 1.2 layout the branch buffers and the rail buffer of
# the south row brought it 34.5 ps earlier at SS, to 7.6 ps from the north row.
set row_tolerance 10.0
# Setup is repaired to a margin, so that the routed top keeps it at SS.
set setup_margin 25
# Hold is repaired with the slow and the fast corner loaded, and the fast corner binds.
set hold_margin 20

# routing
# Extracted hold at the register port's inputs came out up to 46 ps under the global-route
# estimate (reg_wdata[8] at -8.6 ps at FF), so the repair after global routing keeps more margin,
# and the routed database is repaired again with extracted parasitics where a corner is short.
set route_hold_margin 30
set eco_hold_trigger 5.0
set eco_hold_margin 10
# The global-route estimate does not bound every routed slew, so the ECO stage buffers each net whose
# slew on the extracted wires exceeds this trigger at SS. It lies 10% under the library's 320 ps
# limit, since the flow's extraction is not sign-off's.
set eco_slew_trigger 288.0
set eco_slew_buffer BUFx8_ASAP7_75t_R
# A net over the trigger at a tile's input pin is repaired with the slew margin of the global route
# stage's repair (%).
set eco_tile_slew_margin 50
set min_routing_layer M2
set max_routing_layer M7

# pins
set pin_pitch 0.384

# power grid
set rail_width 0.018
set m7_width 0.544
set m7_spacing 2.0
set m7_straps_per_tile 9
# M8 and M9 carry supply only. Most of the top's own drop is lateral on them between the bumps, so
# they carry a pair every 5 um. With a pair every 10 um the drop at the virus power read 1.13% on
# VDD and 1.22% on VSS. The straps can be no wider than 2 um, and from 1 um wide they need 1 um of
# spacing.
set mesh_width 1.5
set mesh_spacing 1.0
set mesh_pitch 5.0
# bumps: VDD and VSS alternate at 50 um, each on a 16 um footprint, fed at three points along each of
# its rail's M9 straps under the footprint
set bump_pitch 50.0
set bump_size 16.0
set bump_source_step 6.0

# scan chains of the top flops: scan input, scan output, clock
set scan_chains {
  {scan_in[0] scan_out[0] cfgclk}
  {scan_in[2] scan_out[2] fclk}
  {scan_in[3] scan_out[3] fclk}
}
