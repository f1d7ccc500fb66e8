# Static IR estimate with the macros' powers
read_db $::env(ODB_FILE)
define_corners typical
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells switch at the default activity; macros draw their fixed power
set_power_activity -global -activity 0.1
set block [ord::get_db_block]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(IR_MACRO_WATTS) $master]} continue
  set watts [dict get $::env(IR_MACRO_WATTS) $master]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_power [expr {$macro_power + $watts}]
}
puts "ir: macros draw [format %.1f [expr {$macro_power * 1000}]] mW"

# Write the level's power for its parent: the cells by the timer, the macros as set
report_power > $::env(IR_REPORT_DIR)/power.txt
set cell_power ""
set power_file [open $::env(IR_REPORT_DIR)/power.txt]
foreach line [split [read $power_file] \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    set cell_power [expr {($cell_power eq "" ? 0 : $cell_power) + $total}]
  }
}
close $power_file
if {$cell_power eq ""} { error "ir: no cell power in $::env(IR_REPORT_DIR)/power.txt" }
set block_watts [open $::env(IR_REPORT_DIR)/level_watts.txt w]
puts $block_watts [expr {$cell_power + $macro_power}]
close $block_watts
puts "ir: cells draw [format %.1f [expr {$cell_power * 1000}]] mW at an activity of 0.1"

# Feed the grid from a bump array, 50 um apart for each rail with 16 um pads and the two rails offset by
# half a pitch, or at the block's own pins
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
foreach net {VDD VSS} offset {12.5 37.5} volts {0.7 0.0} {
  if {$::env(IR_SOURCES) eq "bumps"} {
    set sources $::env(IR_REPORT_DIR)/$net.sources.csv
    set file [open $sources w]
    set count 0
    for {set x $offset} {$x < $width} {set x [expr {$x + 50.0}]} {
      for {set y $offset} {$y < $height} {set y [expr {$y + 50.0}]} {
        puts $file "$x, $y, 16, $volts"
        incr count
      }
    }
    close $file
    puts "ir: $net fed from $count bumps"
    analyze_power_grid -net $net -corner typical -vsrc $sources -voltage_file $::env(IR_REPORT_DIR)/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -corner typical -source_type STRAPS -voltage_file $::env(IR_REPORT_DIR)/$net.voltage.csv
  }
}
