# Parasitic extraction of a layout in OpenROAD, from its DEF
# Reads EXTRACT_DEF with the flow's LEFs (TECH_LEF, SC_LEF, ADDITIONAL_LEFS), gives the cut layers the
# platform's via resistances and writes EXTRACT_SPEF with the platform's extraction rules (RCX_RULES). The
# post-route ECO times against this extraction: the place-and-route tool's own read one hold path of the top
# 9.4 ps better than this one does (runs/24_long_resets.rst).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set vias 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract: no cut layer $name" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} { error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) with $vias via resistances"
