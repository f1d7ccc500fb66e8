# Rows around the sensor keep-out
# Cut the rows at the halo's edges before the taps go in, because the tap step cuts rows only by the macro halo
# and would leave end caps under the sensor's placement blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_sensor] getBBox]
set halo [expr {round(4.0 * $dbu)}]
set left [expr {[$box xMin] - $halo}]
set right [expr {[$box xMax] + $halo}]
set bottom [expr {[$box yMin] - $halo}]
set top [expr {[$box yMax] + $halo}]

set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
  if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
  set name [$row getName]
  set site [$row getSite]
  set width [$site getWidth]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set row_right [$row_box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($left - $x) / $width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
  }
  set east_x [expr {$x + (($right - $x + $width - 1) / $width) * $width}]
  set east_sites [expr {($row_right - $east_x) / $width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $width
  }
  incr cut
}
puts "rows: $cut rows cut around the sensor keep-out"
