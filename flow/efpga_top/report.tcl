puts "report: instances [llength [$block getInsts]]"
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]] && [$master getName] ne "efpga_tile"} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "report: standard cells without taps %d, %.1f um2" $cells $cell_area]
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {fclk cfgclk} {
  puts "report: clock $clock"
  report_tns -max
  report_checks -path_delay max -group_path_count 1 -to [get_clocks $clock] -format summary
  report_checks -path_delay min -group_path_count 1 -to [get_clocks $clock] -format summary
}

# worst path of each class
set tile_fabric_clocks [get_pins -quiet *u_tile/fclk]
set classes [dict create \
  "fabric inputs to registers" [list -from [get_ports fio_in*]] \
  "fabric I/O registers to south tile pins" [list -from [get_pins u_fabric_io/*/CLK] -to [get_pins -quiet *u_tile/chan_s_in*]] \
  "south tile pins to fabric I/O registers" [list -from $tile_fabric_clocks -to [get_pins u_fabric_io/*/D]] \
  "fabric output registers to ports" [list -to [get_ports fio_out*]] \
  "repeater hops" [list -from $tile_fabric_clocks -through [get_pins *u_rep.u_rep/Y]] \
  "tile configuration arcs into fclk" [list -from [get_pins -quiet *u_tile/cfgclk] -to [get_clocks fclk]] \
  "loader and register port inside" [list -from [get_pins {u_loader/*/CLK u_regport/*/CLK}] -to [get_pins {u_loader/*/D u_regport/*/D}]] \
  "frame bus to tiles" [list -from [get_pins u_loader/*/CLK] -to [get_pins -quiet {*u_tile/frame_* *u_tile/crst}]] \
  "configuration and register ports in" [list -from [get_ports {cfg_* reg_*}]] \
  "configuration and register ports out" [list -to [get_ports {cfg_* reg_*}]] \
  "clock control to tiles" [list -from [get_pins u_clock_ctrl/*/CLK] -to [get_pins -quiet {*u_tile/fphase *u_tile/frst}]] \
  "scan enable" [list -from [get_ports scan_en]] \
  "fclk to cfgclk" [list -from [get_clocks fclk] -to [get_clocks cfgclk]] \
  "cfgclk to fclk" [list -from [get_clocks cfgclk] -to [get_clocks fclk]]]
dict for {class arguments} $classes {
  puts "report: class $class"
  report_checks -path_delay max -group_path_count 1 {*}$arguments -format summary
  report_checks -path_delay min -group_path_count 1 {*}$arguments -format summary
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
