# Partition abstract: LEF, or the timing view of one corner
read_db $::env(ODB_FILE)

# Write the LEF and stop, when no corner is asked for
if {![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  puts "abstract: $::env(LEF_FILE)"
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
