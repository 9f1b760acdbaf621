# the router's own rule check of the ECO's database around the changed nets, with every net as routed
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inputs [open $::env(NETS)]
set names [split [string trim [read $inputs]]]
close $inputs
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set bounds [$iterm getBBox]
    if {$box eq {}} {
      set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$bounds xMin])}] [expr {min([lindex $box 1], [$bounds yMin])}] \
        [expr {max([lindex $box 2], [$bounds xMax])}] [expr {max([lindex $box 3], [$bounds yMax])}]]
    }
  }
}
if {$box eq {}} {
  error "check: no routed net among $::env(NETS)"
}
# the pins' bounds and a margin, since a route can leave the box of its pins
set margin [expr {5 * $dbu}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
puts "check: [llength $names] nets in [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]] um"
drt::check_drc -box $box -output_file $::env(OUTPUT) -marker_name eco
puts "check: [[$block findMarkerCategory eco] getMarkerCount] markers"
