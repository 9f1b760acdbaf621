fconfigure stdout -buffering line
source flow/common/kit.tcl
source scripts/views/port_slacks.tcl

# one instance of the view, its ports brought out
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
read_verilog scripts/views/efpga_wrapper.v
link_design efpga_wrapper
if {[get_property [get_cells u_macro] ref_name] ne "efpga_top"} {
  error "u_macro is no efpga_top"
}

# the integration constraints of the hand-off, at this corner
set ::efpga_top_corner $::env(LIB_CORNER)
read_sdc $::env(VIEW_SDC)

write_port_slacks $::env(PORT_TABLE)
puts "figure done"
