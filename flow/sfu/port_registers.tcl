# Port registers beside their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|BUF)} [[$inst getMaster] getName] }
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  $iterm getNet
}

# Find the register behind each west-edge pin, with the inverter between them where there is one
proc port_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return {} }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm $iterms {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { return [list $inst] }
      if {![is_inverter $inst]} { return {} }
      set inner [net_of $inst A]
      if {$inner eq "NULL"} { return {} }
      foreach other [$inner getITerms] {
        if {[$other isOutputSignal] && [is_register [$other getInst]]} { return [list [$other getInst] $inst] }
      }
    }
    return {}
  }
  if {[llength $iterms] != 1} { return {} }
  set inst [[lindex $iterms 0] getInst]
  if {[is_register $inst]} { return [list $inst] }
  if {![is_inverter $inst]} { return {} }
  set loads [[net_of $inst Y] getITerms]
  if {[llength $loads] == 2} {
    foreach load $loads {
      if {[$load isInputSignal] && [is_register [$load getInst]]} { return [list [$load getInst] $inst] }
    }
  }
  return {}
}

# Collect the cells of each pin on the west edge, ordered by the pin's height
set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] != 0} continue
  set cells [port_cells $bterm]
  if {![llength $cells]} continue
  lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $cells]
}
set ports [lsort -integer -index 0 $ports]

# Mark the fixed cells near the edge, taps among them, as taken, and note the rows that reach the edge
set ::edge_width [expr {round(10.0 * $dbu)}]
set ::taken {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > round(1.08 * $dbu) || [$box xMax] < $::edge_width} continue
  dict set row_orient [expr {[$box yMin] / $::row_height}] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $::edge_width} continue
  for {set row [expr {[$box yMin] / $::row_height}]} {$row * $::row_height < [$box yMax]} {incr row} {
    dict lappend ::taken $row [list [$box xMin] [$box xMax]]
  }
}

# Put each register, then its inverter, in the nearest row to its pin with room within the edge strip,
# and fix them for global placement, so that the rest of the logic is placed around them. The register
# that sits away from its pin puts the whole pin wire into the port budget, while the wire to the logic
# behind it has the full cycle.
set ::start [expr {round(1.08 * $dbu)}]
proc place_in_row {row width} {
  set x $::start
  set spans [expr {[dict exists $::taken $row] ? [lsort -integer -index 0 [dict get $::taken $row]] : {}}]
  foreach span $spans {
    lassign $span left right
    if {$x + $width <= $left} break
    if {$right > $x} { set x [expr {(($right + $::site_width - 1) / $::site_width) * $::site_width}] }
  }
  if {$x + $width > $::edge_width} { return -1 }
  dict lappend ::taken $row [list $x [expr {$x + $width}]]
  return $x
}
set ::port_cells {}
foreach port $ports {
  lassign $port pin_y cells
  set home [expr {$pin_y / $::row_height}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set x -1
    for {set step 0} {$step < 40 && $x < 0} {incr step} {
      foreach row [list [expr {$home + $step}] [expr {$home - $step}]] {
        if {![dict exists $row_orient $row]} continue
        set x [place_in_row $row $width]
        if {$x >= 0} break
      }
    }
    if {$x < 0} { error "port registers: no room for [$inst getName] near its pin" }
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group removeInst $inst }
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation $x [expr {$row * $::row_height}]
    $inst setPlacementStatus FIRM
    lappend ::port_cells $inst
  }
}
puts "port registers: [llength $::port_cells] registers and inverters of [llength $ports] west pins placed beside them"
