set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {![info exists corner]} {
  set corner SS
}

set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [dict get {RVT R LVT L SLVT SL} $vt]
}

source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)

foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# without a view of the tile, paths into and out of it are not timed
set tile_view ""
if {[info exists ::env(TILE_LIB_$corner)] && [file exists $::env(TILE_LIB_$corner)]} {
  set tile_view $::env(TILE_LIB_$corner)
  read_liberty $tile_view
  puts "tile view: $tile_view"
} else {
  puts "tile view: none, the tile is a black box"
}

if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_verilog $::env(INPUT)
  link_design efpga_top
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform gives M8 and M9 no resistance, which stops any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# repeaters keep their function and size. The root gate stays free, since a held load stops
# the resizer from buffering its enable (RSZ-3006), and its other sizes are barred anyway.
set kit_cells [get_cells -quiet {*.u_rep}]
set_dont_touch $kit_cells
