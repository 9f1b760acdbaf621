# Slew at every tile input pin of the final top, in one mode at one corner: the top's netlist with the
# tiles as macros of their timing views, and the top's extracted parasitics. The chip is flat, so the
# first cells behind a tile's input pin take the slew that the top's net gives the pin, and it must
# meet the kit's slew limit of the corner (flow/common/slew_limit.tcl). Sign-off's electrical check
# leaves a macro's pins out, so this check judges them.
#
# A pin that a case analysis of the mode holds, or a tie cell drives, has no transition in the mode.
# The timer still gives such a pin the slew of its net's driver, so every pin is measured and judged in
# every mode; a pin with no slew figure at all fails the check.
fconfigure stdout -buffering line
source flow/common/kit.tcl
source flow/common/annotation.tcl
source flow/common/slew_limit.tcl
set mode $::env(FLAT_MODE)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

read_lef $::env(TILE_VIEWS)/efpga_tile.lef
read_liberty $::env(TILE_VIEWS)/efpga_tile_$corner.lib
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc constraints/efpga_top/$mode.sdc
# A load that the constraints set is timed rightly only once the parasitics are read after it.
read_spef $::env(TOP_SPEF)

lassign [parasitic_annotation] unannotated partial spare_outputs
puts "annotation: spare outputs without a net set aside $spare_outputs"
puts "figure annotation unannotated $unannotated partial $partial"

set limit [kit_slew_limit $corner $::env(ASAP7_USE_VT)]
set tiles [get_cells -quiet -filter "ref_name == efpga_tile" *]
if {[llength $tiles] == 0} {
  error "tile_slews: no efpga_tile instance in $::env(TOP_NETLIST)"
}

set rows {}
set unmeasured {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set name [get_full_name $pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend unmeasured $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    if {$net ne ""} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver "[get_full_name $load] [get_property [get_cells -of_objects $load] ref_name]"
      }
      if {$driver eq ""} {
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {$ports ne ""} {
          set driver "port [get_full_name [lindex $ports 0]]"
        }
      }
    }
    lappend rows [list $name [expr {max($rise, $fall)}] $rise $fall $driver]
  }
}

set rows [lsort -real -decreasing -index 1 $rows]
set handle [open $reports/slews.txt w]
puts $handle "# slew at each tile input pin, $mode mode, $corner, ps: pin worst rise fall driver; limit $limit"
set over 0
set groups [dict create]
foreach row $rows {
  lassign $row name worst rise fall driver
  puts $handle [format "%s %.1f %.1f %.1f %s" $name $worst $rise $fall $driver]
  if {$worst > $limit} {
    incr over
    regsub {\[\d+\]$} [lindex [split $name /] end] {} port
    dict incr groups $port
    if {$over <= 20} {
      puts [format "failure %s %s %s %.1f ps over the %.1f ps limit, driver %s" $mode $corner $name $worst $limit $driver]
    }
  }
}
close $handle
foreach name $unmeasured {
  puts "failure $mode $corner $name has no slew figure"
}
if {[dict size $groups]} {
  puts "figure over_by_port [lsort -stride 2 -index 0 $groups]"
}
lassign [lindex $rows 0] worst_pin worst
if {$rows eq {}} {
  set worst_pin none
  set worst 0.0
}
puts [format "figure result mode %s corner %s tiles %d pins %d unmeasured %d worst %.1f at %s over %d limit %.1f" \
  $mode $corner [llength $tiles] [expr {[llength $rows] + [llength $unmeasured]}] [llength $unmeasured] \
  $worst $worst_pin $over $limit]
