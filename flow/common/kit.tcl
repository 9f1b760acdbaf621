set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set corner $::env(LIB_CORNER)
}

# the liberty files carry their threshold in the name, the LEF files a short tag
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [dict get {RVT R LVT L SLVT SL} $vt]
}

source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
