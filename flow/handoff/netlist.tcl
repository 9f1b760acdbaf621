read_db $::env(INPUT)

# netlist without fill and taps
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
file mkdir [file dirname $::env(OUTPUT)]
write_verilog -remove_cells $physical_cells $::env(OUTPUT)
