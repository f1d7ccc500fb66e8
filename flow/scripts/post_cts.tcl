# SRAM clocks and port budgets after the clock tree
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follow a clock net up to the port through buffers and inverters; a gate on the way makes it a gated net
proc ungated_leaf {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Find the leaf buffers of the register tree: drivers of flop clock pins, behind no clock gate
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] $net
}
set drivers {}
dict for {name net} $leaves {
  if {![ungated_leaf $net $::env(TREE_CLOCK_PORT)]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      lappend drivers [$iterm getInst]
    }
  }
}
if {[llength $::sram_clock_pins] && [llength $drivers] == 0} {
  error "sram clocks: no ungated leaf of $::env(TREE_CLOCK_PORT) found"
}

# Give each SRAM clock pin a buffer of its own on the input net of the nearest leaf buffer, placed beside
# that leaf, so that the SRAM is clocked with the registers and no leaf carries the macro's pin and wire.
# The buffer is SRAM_CLOCK_BUFFER, because a twin of the leaf (BUFx2 or BUFx4) drove the 25 fF clock pin
# over 30 to 60 um with a slew of 200 ps at the slow corner, and the SRAMs then came 110 ps after the
# registers.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$master eq "NULL"} { error "sram clocks: no cell $::env(SRAM_CLOCK_BUFFER)" }
set index 0
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver $drivers {
    lassign [center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set location [$best getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  puts "sram clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] from [$parent getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from that leaf"
  incr index
}

# Connect the supply pins of the new clock buffers
global_connect

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair against the budgets that now follow the tree
# HOLD_DELAY_CELLS are freed for hold repair alone, because repair_design took a delay cell for a buffer on
# a long wire (578 ps of slew) when they were free in every step.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

# Read the constraints once more and repair hold again, because the repair moves the mean arrival and with
# it the reference register of the port budgets. At the top a port's hold slack changed by 20 ps with it.
read_sdc $::env(LEVEL_SDC)
repair_timing_helper -hold
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
detailed_placement
check_placement -verbose
