# Faulty netlists for the scan shift check

lassign $argv kind source target position
set file [open $source]
set text [read $file]
close $file

# Pick the scan register at the given position in the netlist
set starts [regexp -all -indices -inline {\n\s*SDF[HL]x\d_ASAP7_75t_[A-Z]+ +(\\\S+ |\S+) +\(} $text]
set count [expr {[llength $starts] / 2}]
if {$position >= $count} { error "only $count scan registers in $source" }
lassign [lindex $starts [expr {2 * $position}]] begin
set end [string first ";" $text $begin]
set cell [string range $text $begin $end]
regexp {SDF\S+ +(\\\S+ |\S+)} $cell -> name

switch $kind {
  scan_enable_low {
    # Tie the register's scan enable low, so that it loads its functional input while the chain shifts
    if {![regsub {\.SE\([^)]*\)} $cell {.SE(1'b0)} faulty]} { error "no SE pin on $name" }
  }
  scan_input_open {
    # Leave the register's scan input open, which cuts its chain
    if {![regsub {\.SI\([^)]*\)} $cell {.SI()} faulty]} { error "no SI pin on $name" }
  }
  default {
    error "unknown fault $kind"
  }
}
set text [string replace $text $begin $end $faulty]
puts "scan_netlist_fault: $kind on [string trim $name], register $position of $count"

set file [open $target w]
puts -nonewline $file $text
close $file
