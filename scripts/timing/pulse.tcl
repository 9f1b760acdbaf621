fconfigure stdout -buffering line
source flow/common/kit.tcl
source flow/common/annotation.tcl

# routed tile on fclk alone
# The pulses are read without the pulse clocks and derates of the constraints, so that fclk is followed
# through each generator to the latches and both edges of a pulse come from the same rising fclk edge.
# The tile's port delays count from the pulse clocks, which therefore can't be deleted once read.
read_verilog $::env(TILE_NETLIST)
link_design efpga_tile
read_spef $::env(TILE_SPEF)
set handle [open constraints/efpga_tile/func.sdc]
set functional [read $handle]
close $handle
if {![regexp -line {^set fclk_period (\d+)$} $functional -> fclk_period]} {
  error "constraints/efpga_tile/func.sdc sets no fclk_period"
}
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_propagated_clock [all_clocks]

# every net of the tile annotated
file mkdir $::env(CHECK_REPORTS)
report_parasitic_annotation > $::env(CHECK_REPORTS)/annotation.rpt
set handle [open $::env(CHECK_REPORTS)/annotation.rpt]
set annotation [read $handle]
close $handle
# the spare cells' free outputs have no wire and are counted apart (flow/common/annotation.tcl)
lassign [parasitic_annotation] unannotated partial spare_outputs
puts "annotation: spare outputs without a net set aside $spare_outputs"
puts "figure annotation unannotated $unannotated partial $partial"

# bounds of this corner from the constraints
set handle [open $::env(PULSE_CONSTRAINTS)]
set fabric [read $handle]
close $handle
if {![regexp -line {^set pulse_figures (.+)$} $fabric -> figures]} {
  error "$::env(PULSE_CONSTRAINTS) sets no pulse_figures"
}
lassign [dict get [lindex $figures 0] $corner] pulse_width borrow_limit
puts "figure bounds corner $corner W $pulse_width borrow $borrow_limit"

# latch tables from the Liberty of this corner
# The timer reports no setup for a latch endpoint, so the setup and the minimum pulse width are looked
# up in the cell's own tables.
set latch_cell DHLx1_ASAP7_75t_R
set user_latches [get_cells *.u_reg_?.u_latch]
set latch_masters [lsort -unique [lmap cell $user_latches {get_name [get_lib_cell -of_objects $cell]}]]
if {$latch_masters ne $latch_cell} {
  error "user registers are $latch_masters, not $latch_cell"
}
set library_file $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
set handle [open $library_file]
set library [read $handle]
close $handle
set start [string first "cell ($latch_cell)" $library]
set end [string first "\n  cell (" $library [expr {$start + 1}]]
if {$start < 0} {
  error "$library_file has no $latch_cell"
}
set cell_text [string range $library $start $end]

proc cell_tables {text timing_type constraint} {
  set tables {}
  set at 0
  while {[set at [string first "timing_type : $timing_type;" $text $at]] >= 0} {
    set next [string first "timing () \{" $text $at]
    set group [string range $text $at [expr {$next < 0 ? "end" : $next}]]
    incr at
    set begin [string first "$constraint (" $group]
    if {$begin < 0} {
      continue
    }
    set group [string range $group $begin [string first ");" $group [string first "values (" $group $begin]]]
    regexp {index_1 \("([^"]*)"\)} $group -> first
    set second {}
    regexp {index_2 \("([^"]*)"\)} $group -> second
    set rows [lmap row [regexp -all -inline {"[^"]*"} [string range $group [string first "values (" $group] end]] {
      split [string map {{"} {} { } {}} $row] ,
    }]
    lappend tables [list [split [string map {{ } {}} $first] ,] [split [string map {{ } {}} $second] ,] $rows]
  }
  return $tables
}

# linear in each index, held to the table's outer segments
proc segment {index value} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  return [list $i [expr {($value - $x0) / double($x1 - $x0)}]]
}
proc table_value {table first {second 0}} {
  lassign $table index_1 index_2 rows
  lassign [segment $index_1 $first] i u
  if {$index_2 eq {}} {
    set row [lindex $rows 0]
    return [expr {[lindex $row $i] + $u * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
  }
  lassign [segment $index_2 $second] j v
  set values {}
  foreach k [list $i [expr {$i + 1}]] {
    set row [lindex $rows $k]
    lappend values [expr {[lindex $row $j] + $v * ([lindex $row [expr {$j + 1}]] - [lindex $row $j])}]
  }
  return [expr {[lindex $values 0] + $u * ([lindex $values 1] - [lindex $values 0])}]
}

set setup_rise [cell_tables $cell_text setup_falling rise_constraint]
set setup_fall [cell_tables $cell_text setup_falling fall_constraint]
set width_tables [cell_tables $cell_text min_pulse_width rise_constraint]
if {[llength $setup_rise] != 1 || [llength $setup_fall] != 1} {
  error "$latch_cell has no single setup_falling table in $library_file"
}
if {$width_tables eq {}} {
  error "$latch_cell has no min_pulse_width in $library_file"
}
puts "figure latch_tables setup 2 min_pulse_width [llength $width_tables] from [file tail $library_file]"

# latch setup, the largest at any user register
sta::worst_slack_cmd max
set latch_setup 0.0
foreach cell $user_latches {
  set data [get_pins -of_objects $cell -filter "name == D"]
  set clock [get_pins -of_objects $cell -filter "name == CLK"]
  set clock_slew [get_property $clock slew_max_fall]
  set rise_setup [table_value [lindex $setup_rise 0] [get_property $data slew_max_rise] $clock_slew]
  set fall_setup [table_value [lindex $setup_fall 0] [get_property $data slew_max_fall] $clock_slew]
  set latch_setup [expr {max($latch_setup, $rise_setup, $fall_setup)}]
}
puts [format "figure latch_setup %.1f" $latch_setup]

proc edge_arrival {pin transition side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\mfclk \^ \(clock prop\)} [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$found eq {}} {
    error "no fclk arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# pulse at every user latch
# The widest pulse is the late fall less the early rise, the narrowest the early fall less the late rise.
set failures {}
if {$unannotated || $partial} {
  lappend failures "$unannotated drivers without parasitics and $partial partly annotated"
}
set all_widest 0.0
set all_narrowest inf
set worst_borrow inf
set worst_width_margin inf
set latch_clocks [get_pins *.u_reg_?.u_latch/CLK]
foreach position {0 1 2 3} {
  set pins {}
  foreach pin $latch_clocks {
    if {[regexp "^g_pos\\\\?\\\[$position\\\\?\\\]" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 16} {
    error "position $position has [llength $pins] user latch clock pins, 16 expected"
  }
  set widest 0.0
  set narrowest inf
  set rises {}
  foreach pin $pins {
    set rise_early [edge_arrival $pin rise min]
    set rise_late [edge_arrival $pin rise max]
    set wide [expr {[edge_arrival $pin fall max] - $rise_early}]
    set narrow [expr {[edge_arrival $pin fall min] - $rise_late}]
    set widest [expr {max($widest, $wide)}]
    set narrowest [expr {min($narrowest, $narrow)}]
    lappend rises $rise_early $rise_late

    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set required [tcl::mathfunc::max {*}[lmap table $width_tables {table_value $table $slew}]]
    set worst_width_margin [expr {min($worst_width_margin, $narrow - $required)}]
    if {$narrow < $required} {
      lappend failures [format "%s pulse %.1f below minimum %.1f at slew %.1f" [get_full_name $pin] $narrow $required $slew]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}]
  set borrow [expr {$narrowest - $latch_setup - $spread}]
  puts [format "figure pulse p%d widest %.1f narrowest %.1f spread %.1f borrow %.1f" \
    $position $widest $narrowest $spread $borrow]
  if {$widest > $pulse_width} {
    lappend failures [format "p%d widest %.1f above W %s" $position $widest $pulse_width]
  }
  if {$borrow < $borrow_limit} {
    lappend failures [format "p%d borrow %.1f below limit %s" $position $borrow $borrow_limit]
  }
  set all_widest [expr {max($all_widest, $widest)}]
  set all_narrowest [expr {min($all_narrowest, $narrowest)}]
  set worst_borrow [expr {min($worst_borrow, $borrow)}]
}

foreach failure $failures {
  puts "failure $failure"
}
puts [format "figure result corner %s widest %.1f W %s narrowest %.1f borrow %.1f limit %s width_margin %.1f failures %d" \
  $corner $all_widest $pulse_width $all_narrowest $worst_borrow $borrow_limit $worst_width_margin [llength $failures]]
