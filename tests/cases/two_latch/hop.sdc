# A hop is launched and captured only on edges with fphase at 1, so it has two cycles.
set_multicycle_path -setup 2 -through [get_pins u_segdrv/Y] -to [get_cells u_user_reg_*]
# hold of a hop stays at the closing edge of the launching pulse
set_multicycle_path -hold 1 -through [get_pins u_segdrv/Y] -to [get_cells u_user_reg_*]
