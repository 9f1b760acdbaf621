set ::clock_tree_built 1
source flow/efpga_top/open.tcl

# fill
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose

# global_connect passes over held cells, which left the repeaters without supply
suppress_message ODB 383
unset_dont_touch $kit_cells
global_connect
set_dont_touch $kit_cells
check_power_grid -net VDD
check_power_grid -net VSS

# final database, DEF for the stream and the netlist without fill
set final [file dirname $::env(OUTPUT)]
file mkdir $final
write_db $::env(OUTPUT)
write_def $final/$::env(DESIGN).def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final/$::env(DESIGN).v
