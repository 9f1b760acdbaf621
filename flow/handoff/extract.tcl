# The top's extracted parasitics at one corner, on the tile's view of the same corner, one corner a
# session. The port references are measured again on them, as at sign-off.
set ::no_driving_cell 1
set ::clock_tree_built 1
set corner $::env(LIB_CORNER)
source flow/efpga_top/open.tcl
if {$tile_view eq ""} {
  error "extract: no tile view at $corner"
}
set spef $::env(SPEF)
file mkdir [file dirname $spef]
extract_routed $spef
puts "extract: $corner written to $spef"
