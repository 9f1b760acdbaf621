source flow/common/kit.tcl
read_db $::env(INPUT)

file mkdir [file dirname $::env(OUTPUT)]
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
