# Pins of the top's own clk chains
# Place each chain's pins under the ends of the slice that scan_stitch.tcl will give it. It cuts the clk
# flops into equal slices by x, and the west bar and the hub hold them in the ratio of their regions'
# members, so the pins follow that ratio. Pins spread evenly under the west bar alone left the chains of
# the hub ending 270 um from their scan_out pin.
set chains [lindex $::env(SCAN_CHAINS) [expr {[lsearch -exact $::env(SCAN_CHAINS) clk] + 1}]]
set counts {}
dict for {inst strip} $strip_of {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} continue
  dict incr counts $strip
}

# Order the strips west to east, with the flops of each spread evenly over its width
set spans {}
set total 0
set order [lsort -integer -index 1 [lmap strip [dict keys $counts] { list $strip [lindex [dict get $strips $strip] 0] }]]
foreach item $order {
  set strip [lindex $item 0]
  lassign [dict get $strips $strip] left right
  lappend spans [list $total [dict get $counts $strip] $left $right]
  incr total [dict get $counts $strip]
}
proc flop_x {index spans} {
  foreach span $spans {
    lassign $span first count left right
    if {$index < $first + $count} { return [expr {$left + ($right - $left) * ($index - $first + 0.5) / $count}] }
  }
  lassign [lindex $spans end] first count left right
  return $right
}

# Scan in under the first flop of the slice, scan out under its last, 1 um inside the span
set count [llength $chains]
set slice 0
foreach chain $chains {
  set first_x [flop_x [expr {$slice * $total / $count}] $spans]
  set last_x [flop_x [expr {($slice + 1) * $total / $count - 1}] $spans]
  set in_x [expr {min($first_x + $dbu, $last_x)}]
  set out_x [expr {max($last_x - $dbu, $in_x + round(0.288 * $dbu))}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$in_x / double($dbu)}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$out_x / double($dbu)}] 0] -force_to_die_boundary
  puts [format "scan pins: chain %d from x %.2f to %.2f um" $chain [expr {$in_x / double($dbu)}] [expr {$out_x / double($dbu)}]]
  incr slice
}
puts "scan pins: $total clk flops, [join [lmap span $spans { lindex $span 1 }] { and }] by strip"
