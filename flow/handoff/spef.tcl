# tclsh flow/handoff/spef.tcl INPUT OUTPUT
# Copies a SPEF without its date, so that a rebuild gives an equal file.
lassign $argv input output
set file [open $input]
set text [read $file]
close $file
set names [string first "*D_NET" $text]
if {$names < 0 || ![regexp {^\*SPEF } $text]} {
  error "spef: $input has no net"
}
set header [string range $text 0 $names-1]
regsub -line {^\*DATE .*$} $header {*DATE ""} header

# The layout is flat, so a slash in a name is part of it and no hierarchy divider. Sign-off reads
# such a file with the divider changed the same way.
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
  regsub -line {^\*DIVIDER /$} $header {*DIVIDER |} header
}

set file [open $output.tmp w]
puts -nonewline $file $header
puts -nonewline $file [string range $text $names end]
close $file
file rename -force $output.tmp $output
