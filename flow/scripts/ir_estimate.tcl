# Static IR estimate
if {[info exists ::env(IR_DEF)] && $::env(IR_DEF) ne ""} {
  foreach lef $::env(IR_LEFS) { read_lef $lef }
  read_def $::env(IR_DEF)
} else {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give each layer and cut the kit's resistance, per square from its rate per micron at the layer's minimum
# width, as the sign-off check takes it. The kit gives M8 and M9 none, so they take M7's sheet resistance.
# The rates are read from the platform's RC script, not sourced, because the solver would take them over
# the layers' own resistance.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set sheet {}
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name rate]} {
    set layer [$tech findLayer $name]
    dict set sheet $name [expr {$rate * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name rate]} {
    [$tech findLayer $name] setResistance [expr {$rate * 1000.0}]
  }
}
close $rc_file
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {name ohms} $sheet { [$tech findLayer $name] setResistance $ohms }
puts "ir: sheet resistance [join [lmap {name ohms} $sheet {format "%s %.3f" $name $ohms}] {, }] ohm"

# Load each cell with its power from the sign-off workload where one is given, else from the timer at the
# default activity; macros add the fixed power of IR_MACRO_WATTS. The libraries are read only for the
# timer, because with them loaded the solver adds their power to the power set here.
set watts {}
if {[info exists ::env(IR_POWER_FILE)] && $::env(IR_POWER_FILE) ne ""} {
  set power_file [open $::env(IR_POWER_FILE)]
  gets $power_file header
  set by_master {}
  foreach line [split [read $power_file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master internal switching leakage total
    dict set watts $name $total
    dict lappend by_master $master $total
  }
  close $power_file
  puts "ir: [dict size $watts] instance powers from $::env(IR_POWER_FILE)"
} else {
  define_corners typical
  foreach lib $::env(IR_LIBS) { read_liberty $lib }
  read_sdc $::env(IR_SDC)
  set_power_activity -global -activity 0.1
  set by_master {}
}
set total 0.0
set guessed 0
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } elseif {[dict exists $by_master $master]} {
    set values [dict get $by_master $master]
    set power [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    incr guessed
  } elseif {[dict size $watts] > 0} {
    set power 0.0
    if {![[$inst getMaster] isFiller]} { incr unpowered }
  } else {
    continue
  }
  if {[dict exists $::env(IR_MACRO_WATTS) $master]} {
    set power [expr {$power + [dict get $::env(IR_MACRO_WATTS) $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
if {[dict size $watts] > 0} {
  puts "ir: [format %.1f [expr {$total * 1000}]] mW, $guessed instances at their master's mean power, $unpowered without one"
}

# Write the level's power for its parent, when the timer gives the cells' power
if {[dict size $watts] == 0} {
  set macro_power 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::env(IR_MACRO_WATTS) $master]} continue
    set macro_power [expr {$macro_power + [dict get $::env(IR_MACRO_WATTS) $master]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(IR_MACRO_WATTS) $master]
  }
  report_power > $::env(IR_REPORT_DIR)/power.txt
  set cell_power ""
  set power_file [open $::env(IR_REPORT_DIR)/power.txt]
  foreach line [split [read $power_file] \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group group_total]} {
      set cell_power [expr {($cell_power eq "" ? 0 : $cell_power) + $group_total}]
    }
  }
  close $power_file
  if {$cell_power eq ""} { error "ir: no cell power in $::env(IR_REPORT_DIR)/power.txt" }
  set level_watts [open $::env(IR_REPORT_DIR)/level_watts.txt w]
  puts $level_watts [expr {$cell_power + $macro_power}]
  close $level_watts
  puts "ir: cells draw [format %.1f [expr {$cell_power * 1000}]] mW at an activity of 0.1, macros [format %.1f [expr {$macro_power * 1000}]] mW"
}

# Feed each rail at its bumps' points on M9, as listed for the sign-off check, or at the block's own pins.
# The bump points replace the rail's pins, because the solver feeds a net over all of its pins.
foreach net {VDD VSS} volts {0.7 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  if {$::env(IR_SOURCES) ne "straps"} {
    set bumps [open $::env(IR_SOURCES)]
    set text [read $bumps]
    close $bumps
    if {![regexp "sources\\.$net = \\\[(\[^\\n\]*)\\\]" $text -> list]} { error "ir: no sources.$net in $::env(IR_SOURCES)" }
    set supply [$block findNet $net]
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $supply ${net}_bumps] }
    set pin [odb::dbBPin_create $port]
    set layer [$tech findLayer M9]
    set half [expr {round(0.8 * $dbu)}]
    set count 0
    foreach {x y} [regexp -all -inline {[-0-9.]+} [regsub -all {"M9",} $list {}]] {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      incr count
    }
    $pin setPlacementStatus FIRM
    puts "ir: $net fed at $count bump points"
  }
  if {$::env(IR_SOURCES) eq "straps"} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(IR_REPORT_DIR)/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -voltage_file $::env(IR_REPORT_DIR)/$net.voltage.csv
  }
  if {[info exists ::env(IR_SPICE)] && $::env(IR_SPICE) ne ""} {
    write_pg_spice -net $net $::env(IR_REPORT_DIR)/$net.sp
  }
}
