source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# A port buffer only moves the held cells to a new net, so the hold is lifted while they go in.
# buffer_ports passes over an input under case analysis, so scan_mode and scan_en, which func mode
# holds at 0, are freed while the buffers go in and held again after. scan_en switches in shift mode,
# between shift and capture.
unset_dont_touch $kit_cells
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_dont_touch $kit_cells
foreach port {scan_mode scan_en} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port has [llength $loads] loads after port buffering, not one buffer"
  }
  puts "$port port buffer: [[[lindex $loads 0] getInst] getName]"
}
repair_design

# The frame decode is constant in func mode, where frame_we is 0, and switches in load mode. scan_en
# switches in shift mode, and its net reaches the spare flops among the pulse generators too, 30 um
# from the frame register (357 ps of slew at SS against 320 unrepaired).
unset_case_analysis [get_ports {frame_we scan_en}]
repair_design

# new buffers join the supplies
suppress_message ODB 383
global_connect

report_design_area
write_db $::env(OUTPUT)
