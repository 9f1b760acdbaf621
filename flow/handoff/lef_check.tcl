# the abstract read back on the kit's technology alone
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(INPUT)
set master [[ord::get_db] findMaster efpga_top]
if {$master eq "NULL"} {
  error "lef: no efpga_top in $::env(INPUT)"
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  dict incr pins [$mterm getSigType]
}
set obstructions [llength [$master getObstructions]]
puts "lef: efpga_top [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, pins $pins, $obstructions obstructions"
