proc threshold_swap {inst tag} {
  set master [[$inst getMaster] getName]
  if {![regsub {_[RL]$} $master "_$tag" target]} {
    error "threshold swap: [$inst getName] is a $master, with no threshold to swap"
  }
  set found [[ord::get_db] findMaster $target]
  if {$found eq "NULL"} {
    error "threshold swap: no cell $target"
  }
  $inst swapMaster $found
}

# The lead change of each single swap is measured from the present state and undone. Sums of these
# changes, rounded to 0.1 ps, then stand for every combination, each sum kept with its fewest swaps,
# so the search stays small however many delay buffers the branch has. The combination returned is
# the one with the fewest swaps that puts the lead 2 ps or more inside the window, the nearest the
# centre among equals, or the nearest the centre if none does.
proc lead_swaps {names measure low high} {
  set block [ord::get_db_block]
  set lead [{*}$measure]
  set sums [dict create 0 {}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "lead search: no instance $name"
    }
    set from [string index [[$inst getMaster] getName] end]
    set to [expr {$from eq "R" ? "L" : "R"}]
    threshold_swap $inst $to
    set change [expr {[{*}$measure] - $lead}]
    threshold_swap $inst $from
    set next $sums
    dict for {sum swaps} $sums {
      set key [expr {$sum + round($change * 10)}]
      if {![dict exists $next $key] || [llength [dict get $next $key]] > [llength $swaps] + 1} {
        dict set next $key [concat $swaps [list [list $name $to]]]
      }
    }
    set sums $next
  }

  set centre [expr {($low + $high) / 2.0}]
  set inside [expr {($high - $low) / 2.0 - 2.0}]
  set ranked {}
  dict for {sum swaps} $sums {
    lappend ranked [list [expr {abs($lead + $sum / 10.0 - $centre)}] [llength $swaps] $sum $swaps]
  }
  set ranked [lsort -real -index 0 $ranked]
  set chosen [lindex $ranked 0]
  foreach entry [lsort -integer -index 1 $ranked] {
    if {[lindex $entry 0] <= $inside} {
      set chosen $entry
      break
    }
  }
  return [list [expr {$lead + [lindex $chosen 2] / 10.0}] [lindex $chosen 3]]
}

# Swaps in a fixed order can step over the window, since one swap can move the lead by more than
# the window is wide. The search then runs from wherever they stopped, and up to twice more from its
# own result while that is still outside, since the changes need not add up exactly as measured
# alone.
proc reach_window {label names measure apply low high} {
  set lead [{*}$measure]
  for {set round 1} {$round <= 3 && ($lead < $low || $lead > $high)} {incr round} {
    lassign [lead_swaps $names $measure $low $high] predicted swaps
    puts [format "%s search %d from %.1f ps, %d %s for %.1f ps" $label $round $lead [llength $swaps] \
      [expr {[llength $swaps] == 1 ? "swap" : "swaps"}] $predicted]
    foreach swap $swaps {
      lassign $swap name tag
      set inst [[ord::get_db_block] findInst $name]
      {*}$apply $inst $tag
      puts "$label $name to [[$inst getMaster] getName]"
    }
    set lead [{*}$measure]
    puts [format "%s lead %.1f ps" $label $lead]
  }
  return $lead
}
