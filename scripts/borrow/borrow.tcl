source flow/common/kit.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The constraints cut the user registers' data-to-output arcs and carry no borrowed time through a
# register. Here the borrow is carried by hand: with no borrowing allowed, a register input's
# negative slack is the time that it borrows, and a path from a register that borrows b starts b late.
set latches [get_cells *.u_reg_?.u_latch]
if {[llength $latches] == 0} {
  error "borrow: no user register found"
}
set limit $borrow_limit
set_max_time_borrow 0 $latches
sta::worst_slack_cmd max

proc input_pin {latch} {
  foreach pin [get_pins -of_objects $latch] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      return $pin
    }
  }
  error "borrow: [get_full_name $latch] has no D pin"
}

# borrow from every source, and the lateness of each register-to-register path
set borrow {}
set edges {}
set port_slack {}
foreach latch $latches {
  set name [get_full_name $latch]
  set paths [find_timing_paths -to [input_pin $latch] -path_delay max -group_path_count 1]
  if {$paths eq {}} {
    error "borrow: no setup check at $name/D"
  }
  dict set borrow $name [expr {max(0.0, -[get_property [lindex $paths 0] slack])}]
}
foreach latch $latches {
  set name [get_full_name $latch]
  dict set port_slack $name inf
  foreach path [find_timing_paths -from $latch -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {^(.*\.u_reg_[ab]\.u_latch)/D$} $end -> target]} {
      dict lappend edges $name [list $target [expr {-$slack}]]
    } else {
      dict set port_slack $name [expr {min([dict get $port_slack $name], $slack)}]
    }
  }
}

# carried borrow, to a fixed point
set rounds 0
set changed 1
while {$changed} {
  set changed 0
  incr rounds
  if {$rounds > 100000} {
    error "borrow: carried borrow does not settle"
  }
  dict for {source targets} $edges {
    set carried [dict get $borrow $source]
    if {$carried <= 0.0} {
      continue
    }
    foreach edge $targets {
      lassign $edge target lateness
      # a register past its limit is held just above it, so that a loop that gains time settles
      set value [expr {min($lateness + $carried, $limit + 1.0)}]
      if {$value > [dict get $borrow $target] + 0.05} {
        dict set borrow $target $value
        set changed 1
      }
    }
  }
}

# each register within its borrow limit, and each output budget kept with the borrow carried
set failures 0
set worst 0.0
set borrowing 0
dict for {name value} $borrow {
  set worst [expr {max($worst, $value)}]
  if {$value > 0.0} {
    incr borrowing
  }
  if {$value > $limit} {
    incr failures
    puts [format "borrow: %s borrows over %.1f ps with the carry" $name $limit]
  }
  set out [dict get $port_slack $name]
  if {$out != inf && $out < $value} {
    incr failures
    puts [format "borrow: %s borrows %.1f ps, its port paths have %.1f ps" $name $value $out]
  }
}
set verdict [expr {$failures ? "FAIL" : "pass"}]
puts [format "borrow: %s %s registers %d, borrowing %d, worst %.1f ps against %.1f, rounds %d, failing %d %s" \
  $::env(MODE) $corner [llength $latches] $borrowing $worst $limit $rounds $failures $verdict]
