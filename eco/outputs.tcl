read_db $::env(INPUT)

# DEF for the stream and the route comparison, and the netlist without fill and taps
set name [file rootname $::env(INPUT)]
write_def $name.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $name.v
