# Partition pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_top / 2}]

# Order the west edge by lane: each operand bit beside its result bit, control and clock at mid-height
proc lane_pins {lane} {
  set pins [list "in_mask\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    lappend pins "in_data\[$index\]" "out_data\[$index\]"
  }
  return $pins
}
set west {}
foreach lane {0 1 2 3} { lappend west {*}[lane_pins $lane] }
lappend west in_valid in_table_write {in_func[1]} clk {in_func[0]} rst_n out_valid
foreach lane {4 5 6 7} { lappend west {*}[lane_pins $lane] }

# Spread them on every fourth M4 track, centred on the clock pin
set pitch [expr {4 * 0.048}]
set clock_index [lsearch -exact $west clk]
set index 0
foreach pin $west {
  set y [expr {$middle + ($clock_index - $index) * $pitch}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] on the west edge from y [format %.2f [expr {$middle - ([llength $west] - 1 - $clock_index) * $pitch}]] to [format %.2f [expr {$middle + $clock_index * $pitch}]]"

# Put the scan pins on M3 at the south edge, in the SRAM pin channels of the south row
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} continue
  lappend gaps [expr {[$box xMin] / double($dbu)}]
}
set gaps [lsort -real $gaps]
if {[llength $gaps] != 4} {
  error "pins: expected 4 south-row channels, found [llength $gaps]"
}
set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
  set channel_east [lindex $gaps [expr {$chain / 2}]]
  set x [expr {$channel_east - 1.5 - 2.5 * ($chain % 2) - 0.5}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M3 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M3 -location [list [expr {$x - 1.0}] 0] -pin_size {0.024 0.240} -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M3 -location [list [expr {[lindex $gaps 0] - 7.0}] 0] -pin_size {0.024 0.240} -force_to_die_boundary
puts "pins: scan pins in the south-row channels"
