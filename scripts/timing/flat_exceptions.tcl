# tile exceptions on every copy of the flat design
# They follow the top's constraints, whose port references read every path's tag, and a tag spells out
# each exception that it carries.

# user registers
set user_latches [get_cells -hierarchical *.u_reg_?.u_latch]
set user_inputs [get_pins -hierarchical *.u_reg_?.u_latch/D]

# A user register may borrow only within its own pulse, less the latch setup and the pulse spread.
set_max_time_borrow $borrow_limit $user_latches

# channel hops
# The south-row segments of the tile that reach the fabric output registers load every cycle, so they
# keep one cycle. In the north row those tracks end in the turns of the tile below, which are cut.
set hop_drivers {}
foreach driver [get_cells -hierarchical *.u_drive.u_segdrv] {
  regexp {g_pos\\?\[(\d+)\\?\].*g_dir\\?\[(\d+)\\?\]\.g_track\\?\[(\d+)\\?\]} [get_full_name $driver] -> position direction track
  if {$position < 2 && $direction == 2 && $track < 12} {
    continue
  }
  lappend hop_drivers [get_pins -of_objects $driver -filter "direction == output"]
}
if {[llength $hop_drivers] != 8 * (320 - 24)} {
  error "[llength $hop_drivers] hop segment drivers found, [expr {8 * (320 - 24)}] expected"
}

# A hop is launched and captured only on edges with fphase at 1, so it has two cycles. This holds
# under the usage rule of the specification's section Channel hop, which the testbench asserts for
# every configuration that it loads.
set_multicycle_path -setup 2 -through $hop_drivers -to $user_inputs
# hold of a hop stays at the closing edge of the launching pulse
set_multicycle_path -hold 1 -through $hop_drivers -to $user_inputs

# configuration crossing
# Configuration latches change only while the fabric clock is stopped, and the first fabric edge comes
# at least 5.3 ns after the last write, so their outputs keep the tile's bound of two cfgclk periods
# with no hold check. In shift mode they are not written at all and keep one shift cycle.
set configuration_latches [get_cells -hierarchical *.u_cfglat.u_latch]
if {$::env(FLAT_MODE) eq "shift"} {
  set configuration_bound $tile_fclk_period
} else {
  set configuration_bound [expr {2 * $tile_cfgclk_period}]
}
set_max_delay $configuration_bound -ignore_clock_latency -from $configuration_latches
# no hold check on the static configuration
set_false_path -hold -from $configuration_latches

puts [format "figure exceptions hop_drivers %d user_latches %d configuration_latches %d borrow %s bound %s" \
  [llength $hop_drivers] [llength $user_latches] [llength $configuration_latches] $borrow_limit $configuration_bound]
