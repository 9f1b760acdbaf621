# Timing views of the top in one mode at one corner, one corner a session, written from the flat
# design: the top's and the tile's final netlists with their extracted parasitics joined at the tile
# pins, as the flat timing check reads them. A view written on the tile's own timing views loses what
# those views cannot show: their checks are single values for an ideal edge at the tile's pins, and
# their clock-to-output tables take no clock slew. Chain 1's scan ports, whose paths start or end
# inside a tile, then differed from the flat layout by up to 29 ps at SS.
# No driving cell anywhere, which write_timing_model would count into every arc.
fconfigure stdout -buffering line
set corner $::env(LIB_CORNER)
set mode $::env(LIB_MODE)
source flow/common/kit.tcl
source flow/common/annotation.tcl

set sta_crpr_enabled 1
set ::env(FLAT_MODE) $mode
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design $::env(TOP_DESIGN)
source scripts/timing/array.tcl
read_spef $::env(JOINED_SPEF)

set ::clock_tree_built 1
set ::no_driving_cell 1
source scripts/timing/flat_clocks.tcl

# The configuration latches' word gates pass no clock while the top's constraints pick their port
# references, as in the flat timing check.
set word_gates [get_cells -hierarchical *.u_cfggate.u_icg]
set_disable_timing -from CLK -to GCLK $word_gates
read_sdc constraints/efpga_top/$mode.sdc
unset_disable_timing -from CLK -to GCLK $word_gates
source scripts/timing/flat_exceptions.tcl
set_propagated_clock [all_clocks]

# Each data input takes the edge of the integration constraints' BUFx2 at its pin, since the views
# give every input check as one value and an ideal edge makes them up to 7 ps optimistic at SS.
source $::env(INPUT_SLEWS)
# A load that the constraints set is timed rightly only once the parasitics are read after it.
read_spef $::env(JOINED_SPEF)

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
# the spare cells' free outputs have no wire and are counted apart (flow/common/annotation.tcl)
lassign [parasitic_annotation] unannotated partial spare_outputs
puts "annotation: spare outputs without a net set aside $spare_outputs"
if {$unannotated || $partial} {
  error "liberty: $unannotated unannotated and $partial partially annotated drivers"
}

set liberty $::env(OUTPUT_LATE)
file mkdir [file dirname $liberty]
set design $::env(TOP_DESIGN)
set library ${design}_${mode}_$corner
write_timing_model -library_name ${library}_late -cell_name $design $liberty.raw

# arcs
# write_timing_model writes INF or a huge number for an arc whose check it could not pair
set file [open $liberty.raw]
set text [read $file]
close $file
file delete $liberty.raw
set bad 0
foreach {match values} [regexp -all -inline {values\("([^"]*)"\)} $text] {
  foreach value [split $values ,] {
    if {[catch {expr {abs([string trim $value]) < 1e5}} finite] || !$finite} {
      incr bad
    }
  }
}
set kinds [dict create]
foreach {match kind} [regexp -all -inline {timing_type : (\w+);} $text] {
  dict incr kinds $kind
}
puts "liberty: $mode $corner arcs $kinds, bad values $bad"
if {$bad || ![dict exists $kinds setup_rising] || ![dict exists $kinds rising_edge]} {
  error "liberty: $liberty is not as expected"
}

set late_text $text
source flow/handoff/early.tcl
if {![regsub "library \\(${library}_late\\)" $early_text "library (${library}_early)" early_text]} {
  error "liberty: no library ${library}_late in the late view"
}

# clock-to-output by port group, for the record
set groups [dict create]
dict for {key shift} $moved {
  lassign $key pin related kind edge
  regsub {\[\d+\]$} $pin {} group
  dict lappend groups "$group $related $kind" $shift
}
set shortest [dict create]
set longest [dict create]
set port_clock_names [concat {*}[dict values $port_clocks]]
dict for {key values} $arrivals {
  lassign $key pin clock clock_edge edge
  if {$clock ni $port_clock_names || [dict size $values] != 2} {
    continue
  }
  regsub {\[\d+\]$} $pin {} group
  dict lappend shortest "$group $clock" [dict get $values min]
  dict lappend longest "$group $clock" [dict get $values max]
}
foreach key [lsort [dict keys $shortest]] {
  puts [format "liberty: clock-to-output %s %s shortest %.2f longest %.2f" {*}$key \
    [tcl::mathfunc::min {*}[dict get $shortest $key]] [tcl::mathfunc::max {*}[dict get $longest $key]]]
}
dict for {key shifts} $groups {
  puts [format "liberty: early %s arcs %d moved by %.2f to %.2f" $key [llength $shifts] \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
if {![dict size $moved]} {
  error "liberty: no delay table moved in the early view"
}

# input slew limit
# Every input of the top reaches standard cells alone, its port buffer or a clock tree's first
# buffer, so each carries the kit's slew limit at this corner, for the chip's own repair to meet.
source flow/common/slew_limit.tcl
set slew_limit [kit_slew_limit $corner $::env(ASAP7_USE_VT)]
foreach side {late early} {
  set count [regsub -all -line {^(\s*)direction : input;$} [set ${side}_text] \
    [format "&\n\\1max_transition : %.4f;" $slew_limit] ${side}_text]
  puts [format "liberty: %s max_transition %.1f ps on %d input groups" $side $slew_limit $count]
  if {$count == 0} {
    error "liberty: the $side view has no input pin"
  }
}

foreach {side view} [list late $late_text early $early_text] {
  set file [open $::env(OUTPUT_[string toupper $side]) w]
  puts $file "/* generated by make handoff from the routed $design and efpga_tile, flat, $mode mode, $side arcs, do not edit */"
  puts -nonewline $file $view
  close $file
}
