# Faulty DEF files for the flow check

lassign $argv kind source target instance
set file [open $source]
set text [read $file]
close $file

regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1

# Instance names as the DEF writes them, with escaped brackets
regsub -all {[][\\.*+?(){}|^$]} $instance {\\&} quoted
set component_pattern "(\n    - $quoted \\S+ \\+ (?:FIXED|PLACED) \\( )(-?\\d+) (-?\\d+)( \\))"

switch $kind {
  macro_off_die {
    # Move the macro across the east edge of the die
    if {![regexp $component_pattern $text -> head x y tail]} { error "no placed component $instance" }
    set moved [expr {$die_x1 - 5000}]
    regsub $component_pattern $text "\\1$moved \\3\\4" text
    puts "flow_def_fault: $instance moved from x $x to $moved, die ends at $die_x1"
  }
  supply_open {
    # List every component's VDD on the supply net but the macro's own
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set names {}
    foreach {match name} [regexp -all -inline {\n    - (\S+) \S+} [string range $text $start $end]] {
      if {$name ne $instance} { lappend names $name }
    }
    if {[llength $names] == 0 || [string first "( * VDD )" $text] < 0} { error "no components or no VDD wildcard in $source" }
    set connections [join [lmap name $names { string cat "( $name VDD )" }] "\n      "]
    set text [string map [list "( * VDD )" $connections] $text]
    puts "flow_def_fault: VDD of [llength $names] components listed, $instance left out"
  }
  default {
    error "unknown fault $kind"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
