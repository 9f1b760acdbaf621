source flow/common/open.tcl
source flow/common/scan_swap.tcl

# the new flops join the supplies; held cells are connected already
suppress_message ODB 383
global_connect

write_db $::env(OUTPUT)
