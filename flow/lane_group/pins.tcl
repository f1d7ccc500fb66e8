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

# Spread them on every second M4 track, centred on the clock pin, so that they stay inside the logic band
set pitch [expr {2 * 0.048}]
set clock_index [lsearch -exact $west clk]
set index 0
foreach pin $west {
  set y [expr {$middle + ($clock_index - $index) * $pitch}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] on the west edge from y [format %.2f [expr {$middle - ([llength $west] - 1 - $clock_index) * $pitch}]] to [format %.2f [expr {$middle + $clock_index * $pitch}]]"

# Put the scan pins on the same M4 tracks just south of the data pins; the top reaches pins on M3 at the
# south edge through no access point, because the abstract closes M3 over the whole group
set scan_pins {}
for {set chain 0} {$chain < 8} {incr chain} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend scan_pins scan_en
set y [expr {$middle - ([llength $west] - 1 - $clock_index) * $pitch - 4 * $pitch}]
foreach pin $scan_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y - 2 * $pitch}]
}
puts "pins: [llength $scan_pins] scan pins on the west edge down to y [format %.2f [expr {$y + 2 * $pitch}]]"
