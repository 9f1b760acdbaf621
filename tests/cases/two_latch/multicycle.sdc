# The timer checks a latch at the closing edge of the pulse that launched the data. Every path into a
# user register is moved to the next pulse, which leaves hold at the closing edge of the launching one.
set_multicycle_path -setup 2 -to [get_cells u_user_reg_*]

# A hop is launched and captured only on edges with fphase at 1, so it has two cycles.
set_multicycle_path -setup 3 -through [get_pins u_segdrv/Y] -to [get_cells u_user_reg_*]
# hold of a hop stays at the closing edge of the launching pulse
set_multicycle_path -hold 1 -through [get_pins u_segdrv/Y] -to [get_cells u_user_reg_*]
