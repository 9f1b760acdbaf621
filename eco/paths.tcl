set ::clock_tree_built 1
set corner $::env(LIB_CORNER)
source flow/efpga_top/open.tcl
source flow/efpga_top/settings.tcl
extract_routed [file rootname $::env(OUTPUT)].spef
puts "paths: corner $corner, mode [file rootname [file tail $::env(SDC)]]"

# the paths that the ECO makes, each at its worst setup and hold
set lock spare_west_1_sdfhx1_0
set paths [list \
  "LOCK to cfg_ready" [list -from [get_pins $lock/CLK] -to [get_ports cfg_ready]] \
  "LOCK to the refusal" [list -from [get_pins $lock/CLK] -through [get_pins u_regport/_1608_/Y]] \
  "LOCK into reg_rdata" [list -from [get_pins $lock/CLK] -to [get_pins {u_regport/rdata[4]$_SDFF_PP0_/D}]] \
  "ID bit 1" [list -through [get_pins spare_west_0_invx2_13/Y] -to [get_pins {u_regport/rdata[1]$_SDFF_PP0_/D}]] \
  "ID bit 0" [list -to [get_pins {u_regport/rdata[0]$_SDFF_PP0_/D}]] \
  "LOCK set" [list -to [get_pins $lock/D]] \
  "ready into cfg_ready" [list -through [get_pins spare_west_1_ao22x1_12/Y] -to [get_ports cfg_ready]] \
  "stream words taken" [list -through [get_pins u_loader/_8469_/Y] -to [all_registers -data_pins]] \
]
foreach {name arguments} $paths {
  foreach {check flag} {setup max hold min} {
    set found [find_timing_paths {*}$arguments -path_delay $flag -group_path_count 1]
    if {[llength $found] == 0} {
      puts [format "paths: %-22s %-5s no constrained path in this mode" $name $check]
      continue
    }
    set path [lindex $found 0]
    puts [format "paths: %-22s %-5s slack %8.1f ps at %s" $name $check \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
  report_checks {*}$arguments -path_delay min_max -format full_clock_expanded -digits 1
}
