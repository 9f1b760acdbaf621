# channel hops between tiles
# Every repeater carries a track from one tile to the next, or back into the same tile at the array's
# edge, so each path through one is a channel hop. Its launching and capturing registers load only on
# edges with fphase at 1, under the usage rule of the specification's section Channel hop that the
# testbench asserts for every configuration that it loads, so a hop has two fabric cycles. The tile's
# views time their pins against the tile's fclk edge, so the two cycles are stated here.
set repeaters [get_pins *u_rep.u_rep/Y]
set_multicycle_path -setup 2 -through $repeaters
# hold of a hop stays at the launching edge
set_multicycle_path -hold 1 -through $repeaters
