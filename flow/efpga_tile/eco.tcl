set ::clock_tree_built 1
source flow/common/open.tcl
source flow/efpga_tile/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer

# scan_en switches in shift mode, where it has a budget against cfgclk, whose flops alone it reaches.
# Here it gets the minimum of that budget and no setup check, so that its hold into the scan flops
# is repaired too: the buffered scan_en net read -17.4 ps of hold at SS in shift.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival cfgclk] -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Extraction drops the router's patches, which the router then reads as broken nets
# (checkConnectivity on frame_data[7] and 26 others), so the repair runs in a session of its own on
# the routed database as read, with the parasitics of this one.
#
# That session times FF, where the tile's hold is least. On the routed tile with scan_en free, the
# endpoints under 40 ps of hold were the same at SS and FF: scan_en to eleven frame register SE pins
# (-17.4 ps at SS, -17.9 ps at FF) and frame_data to the frame register's D pins (+35 ps at SS, +4.4 to
# +8.7 ps at FF). A repair at SS alone, with a margin of 30 ps, left sign-off at +4.0 ps (shift) and
# +7.8 ps (func) at FF, under the tile's 10 ps design margin. A hold buffer is slower at SS than at FF,
# so what FF meets, SS meets with more. Endpoints under 20 ps at FF are repaired.
proc repair_session {corner margin input} {
  set status [catch {exec env ECO_SPEF=$::spef ECO_MARGIN=$margin LIB_CORNER=$corner INPUT=$input \
    openroad -threads $::env(NUM_CORES) -exit -no_init flow/efpga_tile/eco.tcl >@ stdout 2>@ stderr}]
  exit $status
}

if {![info exists ::env(ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUTPUT)].spef
  write_spef $spef
  read_spef $spef
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: SS before setup %.1f hold %.1f" $setup_before $hold_before]
  free_scan_enable
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: SS before, scan_en free, hold %.1f" $hold_before]
  repair_session FF 20 $::env(INPUT)
}

read_spef $::env(ECO_SPEF)
set spef $::env(ECO_SPEF)
free_scan_enable
set hold_margin $::env(ECO_MARGIN)
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %s before, scan_en free, hold %.1f, margin %d" $corner $hold_before $hold_margin]
if {$hold_before >= $hold_margin} {
  puts "eco: $corner nothing to repair"
  if {[file normalize $::env(INPUT)] ne [file normalize $::env(OUTPUT)]} {
    file copy -force $::env(INPUT) $::env(OUTPUT)
  }
  exit
}

# cells as routed
# They are locked, so that only new hold buffers are placed and only their nets are routed again.
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# hold repair
# Setup is not repaired here. On the routed tile the resizer read the south I/O segment paths at
# -146.8 ps against -9.3 ps extracted, and crashed when it rebuffered them (RSZ-0075, signal 11).
global_route -start_incremental
# hold cells are freed as in the clock tree stage
set hold_cells [get_cells *.u_reg_?.u_hold]
unset_dont_touch $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_touch $hold_cells
foreach cell $hold_cells {
  if {[get_property [get_lib_cells -of_objects $cell] name] ne "HB4xp67_ASAP7_75t_R"} {
    error "hold cell [get_full_name $cell] was changed by hold repair"
  }
}
detailed_placement
check_placement -verbose
dict for {name status} $routed_cells {
  [$block findInst $name] setPlacementStatus $status
}

# Nets on a new cell lose their wires, and the router joins them again.
set changed_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $routed_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed_nets] nets rerouted"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file dirname $::env(OUTPUT)]/logs/eco_drc.rpt -verbose 1

suppress_message ODB 383
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# the database goes out before extraction, which drops the router's patches
write_db $::env(OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "eco: %s after setup %.1f hold %.1f" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
