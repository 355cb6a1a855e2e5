# ============================================================================
# scan_swapped.tcl: two scan inputs of a netlist swapped
# ============================================================================

# Usage: tclsh scan_swapped.tcl NETLIST OUTPUT
# The first and the last scan flop of the file trade their SI nets. The scan
# check must refuse the result.

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set pins [regexp -all -inline -indices {\.SI\(([^()]*)\)} $text]
if {[llength $pins] < 4} {
  error "scan_swapped: fewer than two scan inputs in $source"
}
lassign [lindex $pins 1] first_start first_end
lassign [lindex $pins end] last_start last_end
set first_net [string range $text $first_start $first_end]
set last_net  [string range $text $last_start $last_end]

set text [string replace $text $last_start $last_end $first_net]
set text [string replace $text $first_start $first_end $last_net]
puts "scan_swapped: SI nets $first_net and $last_net swapped"

set file [open $target w]
puts -nonewline $file $text
close $file
