# Parasitic annotation of a timing session. The extractor writes no net for an output that drives
# nothing, so the spare cells' free outputs (their gates' outputs and the TIEHI outputs, 16 a
# cluster) are listed as unannotated drivers, though they have no wire to time. They are counted
# apart: a listed driver is set aside only if it is the output of a spare cell with no net, or whose
# net has no other pin and no port. Returns {unannotated partial spare_outputs}, and fails on a
# report that it cannot read.
proc parasitic_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "parasitic annotation unreadable"
  }
  # the drivers listed between the two counts
  set listed {}
  set reading 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set reading 1
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set reading 0
    } elseif {$reading && [string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  if {[llength $listed] != $count} {
    error "parasitic annotation lists [llength $listed] of $count unannotated drivers"
  }
  # The report names each pin as the timer reads it, with brackets escaped, in a flat design too.
  set spare 0
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    # the cell's own name, below any hierarchy
    if {![string match spare_* [lindex [split [get_full_name [get_cells -of_objects $pin]] /] end]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"
        || ([llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr spare
    }
  }
  return [list [expr {$count - $spare}] $partial $spare]
}
