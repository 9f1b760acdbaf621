set ::clock_tree_built 1
source flow/common/kit.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The parasitics are read ahead of the constraints, whose port budgets count from registers near the
# mean clock arrival, and once more after them, since a load that the constraints set is timed
# wrongly until the parasitics are read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
puts "figure corner $corner constraints $::env(SDC)"

source flow/efpga_tile/report.tcl

# hold, and the scan enable, which only shift mode times
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
foreach side {max min} {
  puts "\n### scan enable, $side"
  report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded -digits 1
}
