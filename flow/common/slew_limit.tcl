# kit_slew_limit CORNER VTS: the least max_transition, in ps, that the kit's Liberty files of the
# corner set for the threshold flavours VTS, as a default or on a pin. It bounds the slew at every
# standard cell input, among them the cells behind a tile's input pins. An unreadable file, a time
# unit other than 1ps or no limit at all is an error.
proc kit_slew_limit {corner vts} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set limit inf
  set files 0
  foreach vt $vts {
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
      set handle [open $file rb]
      if {[file extension $file] eq ".gz"} {
        zlib push gunzip $handle
      }
      set text [read $handle]
      close $handle
      if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "kit_slew_limit: $file has no time unit of 1ps"
      }
      foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text] {
        set limit [expr {min($limit, double($value))}]
      }
      incr files
    }
  }
  if {$files == 0 || $limit == inf} {
    error "kit_slew_limit: no max_transition in $files Liberty files of $vts at $corner"
  }
  return $limit
}
