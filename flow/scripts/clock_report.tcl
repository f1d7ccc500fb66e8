# Clock pin slew and port register skew
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc note {text} {
  puts "clock-report: $text"
  puts $::report $text
}

# Load one corner, the layout and the constraints with the tree built, and the extracted parasitics where
# there are any
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(CLOCK_PARASITICS)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
note "$corner corner, [file tail $::env(CLOCK_DEF)], $parasitics"

# Register clock pins of the main clock, macros and clock gates aside
set clock [get_clocks $::env(CLOCK_NAME)]
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend sinks $pin
}
if {![llength $sinks]} { error "clock-report: no register clock pins of $::env(CLOCK_NAME)" }

# Worst slew at the clock pins
set limit $::env(CLOCK_SLEW_LIMIT)
set slews {}
foreach pin $sinks {
  lappend slews [list [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews { if {[lindex $entry 1] > $limit} { incr over } }
lassign [lindex $slews 0] worst_pin worst
note [format "clock pin slew: worst %.1f ps at %s, %d of %d pins over %s ps" $worst $worst_pin $over [llength $sinks] $limit]
foreach entry [lrange $slews 0 4] { note [format "  %.1f ps  %s" [lindex $entry 1] [lindex $entry 0]] }

# Clock gates that drive registers without a buffer between, and the slowest macro clock pin
set block [ord::get_db_block]
set gates 0
set bare 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr bare }
  }
}
note "clock gates: $gates, $bare register clock pins straight on a gate's output"
set macro_worst 0
set macro_pin ""
set macro_latest 0
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $macro_worst} { set macro_worst $slew; set macro_pin [get_full_name $pin] }
  set macro_latest [expr {max($macro_latest, [get_property $pin arrival_max_rise])}]
}
if {$macro_pin ne ""} {
  note [format "macro clock pins: worst slew %.1f ps at %s, latest arrival %.1f ps" $macro_worst $macro_pin $macro_latest]
}

# Latency of every register, and the spread of the port registers about the mean
set latency {}
foreach pin $sinks {
  dict set latency [get_full_name $pin] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set times [dict values $latency]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
note [format "latency: mean %.1f ps, %.1f to %.1f ps over %d registers" $mean \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]

# Find the port registers, ports held by case analysis aside: the first registers behind the inputs and ahead of the outputs, through
# combinational cells
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]] && ![$master isBlock]}
}
proc walk {nets forward} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} { dict set found [$inst getName] 1; continue }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}
set held [concat [get_full_name [get_property $clock sources]] $::env(CLOCK_HELD_PORTS)]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in $held} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
}
set port_registers {}
foreach name [concat [walk $inputs 1] [walk $outputs 0]] {
  foreach pin [get_pins -quiet $name/CLK] {
    set key [get_full_name $pin]
    if {[dict exists $latency $key]} { dict set port_registers $key [dict get $latency $key] }
  }
}
set skew_limit $::env(CLOCK_PORT_SKEW_LIMIT)
set skew_worst 0
set skew_pin ""
set skew_over 0
dict for {pin time} $port_registers {
  set gap [expr {abs($time - $mean)}]
  if {$gap > $skew_worst} { set skew_worst $gap; set skew_pin $pin }
  if {$gap > $skew_limit} { incr skew_over }
}
note [format "port registers: %d, furthest %.1f ps from the mean at %s, %d over %s ps" \
  [dict size $port_registers] $skew_worst $skew_pin $skew_over $skew_limit]

# Worst slacks at this corner, for the record
note [format "slack: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

close $report

# Fail on a clock pin over the slew limit or a port register over the skew limit
if {$over || $skew_over} { exit 1 }
