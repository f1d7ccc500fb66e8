# Top-level pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {$die_right / 2}]
set middle_y [expr {$die_top / 2}]

proc has_port {block name} { expr {[$block findBTerm $name] ne "NULL"} }

# Order the west edge by vector lane, each operand bit beside its result bit. The far lanes (16 to 31) take
# both ends of the edge and the near lanes and the controls the middle, beside the west bar's queue SRAMs
# and group 0's pins, so that the far lanes' 1,056 nets cross group 0 in its outer thirds. With the near
# lanes in the north half and the far lanes in the south half, M6 over group 0 ran at 75 to 90% of its
# tracks in the south half and at 40% in the north half.
proc lane_pins {lane} {
  set pins [list "op_mask\[$lane\]" "res_mask\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    lappend pins "op_data\[$index\]" "res_data\[$index\]"
  }
  return $pins
}
set controls {op_valid res_valid credit_return op_func[1] op_func[0]}
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend controls "op_tag\[$bit\]" "res_tag\[$bit\]" }
set west {}
# North to south: lanes 16 to 23, 0 to 7, the controls, lanes 8 to 15 and 24 to 31
for {set lane 16} {$lane < 24} {incr lane} { lappend west {*}[lane_pins $lane] }
for {set lane 0} {$lane < 8} {incr lane} { lappend west {*}[lane_pins $lane] }
lappend west {*}$controls
for {set lane 8} {$lane < 16} {incr lane} { lappend west {*}[lane_pins $lane] }
for {set lane 24} {$lane < 32} {incr lane} { lappend west {*}[lane_pins $lane] }
foreach pin $west {
  if {![has_port $block $pin]} { error "pins: no port $pin" }
}

# Alternate M4 and M6 at an even pitch over the edge, centred on its middle
set pitch [expr {floor(($die_top - 4.0) / [llength $west] * 1000) / 1000}]
set first [expr {$middle_y + ([llength $west] - 1) * $pitch / 2}]
set index 0
foreach pin $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$first - $index * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] on the west edge at a pitch of $pitch um, on M4 and M6"

# Ring, its clock and reset on the north edge near the east end, on M5
set ring {ring_clk ring_rst_n ring_in_valid}
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend ring "ring_in_data\[$bit\]" }
lappend ring ring_out_valid
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend ring "ring_out_data\[$bit\]" }
set ring_pitch 0.480
set x [expr {$die_right - 8.0 - [llength $ring] * $ring_pitch}]
foreach pin $ring {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $ring_pitch}]
}
puts "pins: [llength $ring] ring pins on the north edge near the east end"

# Main clock at the north edge centre, above the hub, so that the tree reaches both ends alike
place_pin -pin_name clk -layer M5 -location [list $middle_x $die_top] -force_to_die_boundary

# Reset at the north edge above the west bar, where the registers that sample it stand
set group_west [[[instance $block u_group0] getBBox] xMin]
place_pin -pin_name rst_n -layer M5 -location [list [expr {$group_west / double($dbu) / 2}] $die_top] -force_to_die_boundary

# Scan on the south edge: each group's chains just west of the group and the ring_clk chain under the east
# bar; the top's clk chains follow the placement regions (scan_pins.tcl)
set chains 0
while {[has_port $block "scan_in\[$chains\]"]} { incr chains }
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < 32} {
    set group [instance $block u_group[expr {$chain / 8}]]
    set x [expr {[[$group getBBox] xMin] / double($dbu) - 0.288 * (2 * ($chain % 8) + 2)}]
  } elseif {$chain == $chains - 1} {
    set x [expr {$die_right - 4.0}]
  } else {
    continue
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.288}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list $middle_x 0] -force_to_die_boundary
puts "pins: $chains scan chains on the south edge"
