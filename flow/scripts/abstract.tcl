# Partition abstract: LEF, or the timing view of one corner
read_db $::env(ODB_FILE)

# Write the LEF and stop, when no corner is asked for
if {![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

  # Split the supply pins into segments half as long as the top's M6 strap pitch (8.64 um). The static IR
  # check draws a block's current at the middle of each pin shape, so whole-height straps put a group's
  # current on one row; the segments cover the same metal and spread the current along the straps, as the
  # cells draw it.
  set segment 4.32
  set lef [open $::env(LEF_FILE)]
  set lines [split [read $lef] \n]
  close $lef
  set pin ""
  set split 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $y1 - $y0 > 1.5 * $segment} {
      set count [expr {int(round(($y1 - $y0) / $segment))}]
      set step [expr {($y1 - $y0) / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set bottom [expr {$y0 + $i * $step}]
        set top [expr {$i == $count - 1 ? $y1 : $y0 + ($i + 1) * $step}]
        lappend output [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $bottom $x1 $top]
      }
      incr split
      continue
    }
    lappend output $line
  }
  set lef [open $::env(LEF_FILE) w]
  puts -nonewline $lef [join $output \n]
  close $lef
  puts "abstract: $::env(LEF_FILE), $split supply pin shapes split into segments of about $segment um"
  exit
}

# Load one corner only, since with several every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
puts "abstract: [llength $::env(VIEW_LIBS)] libraries of the $corner corner"

# Drop the driving cells from the constraints, because the model would count the clock port's driver into every arc
set source [open $::env(LEVEL_SDC)]
set view_sdc [open $::env(VIEW_SDC) w]
puts $view_sdc "# [file tail $::env(LEVEL_SDC)] without set_driving_cell, for the timing views"
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  puts $view_sdc $line
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Time the routed layout with its own parasitics and the propagated tree
if {[file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  error "abstract: no parasitics at $::env(SPEF_FILE)"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(LIB_FILE)
puts "abstract: $::env(LIB_FILE)"
