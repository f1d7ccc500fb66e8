# Hand-off netlists and parasitics of one level

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)

proc fail {text} {
  puts "handoff: FAIL $::level: $text"
  exit 1
}

# Read the views and the final DEF, as sign-off does
foreach file [concat $::env(HANDOFF_LEFS) [list $::env(HANDOFF_DEF) $::env(HANDOFF_RC)]] {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}
foreach lef $::env(HANDOFF_LEFS) {
  if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
puts "handoff: $level: reading $::env(HANDOFF_DEF)"
if {[catch {read_def $::env(HANDOFF_DEF)} message]} { fail "read_def: $message" }
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "the DEF holds [$block getName]" }

# Write the netlists before extraction, which drops the router's patches. Cells with supply pins only
# (fill, decap and taps) stay in the netlist with supply pins alone.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {^(POWER|GROUND)$}]
  if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v
puts "handoff: $level: wrote $level.v and $level.pg.v"

# Take the via resistance from the kit's wire settings, in kOhm there; the technology LEF gives none
set vias 0
set source [open $::env(HANDOFF_RC)]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { fail "no cut layer $name" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $source
if {$vias == 0} { fail "no via resistance in $::env(HANDOFF_RC)" }
puts "handoff: $level: resistance of $vias cut layers from [file tail $::env(HANDOFF_RC)]"

# Extract with the kit's one rule set, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/$level.spef
if {![file exists $out/$level.spef] || [file size $out/$level.spef] == 0} { fail "no parasitics written" }
puts "handoff: $level: wrote $level.spef"
