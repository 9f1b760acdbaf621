# Clock arrival at the top's port references in one mode at one corner, from an ideal edge at the clock
# pins as the timing views are written. The references are chosen again once the parasitics are read.
fconfigure stdout -buffering line
set ::no_driving_cell 1
set ::clock_tree_built 1
set corner $::env(LIB_CORNER)
source flow/efpga_top/open.tcl
read_spef $::env(SPEF)
array unset ::clock_arrival::chosen
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The timing views carry no derate, since write_timing_model sets them aside, so neither do these.
unset_timing_derate

sta::worst_slack_cmd max
set found 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  foreach side {max min} {
    set arrival($side) ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]]} {
        set arrival($side) [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {$arrival(max) eq "" || $arrival(min) eq ""} {
    error "references: no $clock arrival at $name"
  }
  puts [format "references: %s %s %s late %.2f early %.2f" $corner $clock $name $arrival(max) $arrival(min)]
  incr found
}
if {$found != 2} {
  error "references: $found port references found, 2 expected"
}
