# Flat timing across the levels, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set result_file $::env(FLAT_RESULT)
set group_module $::env(FLAT_GROUP_MODULE)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
file delete -force $result_file

source [file join [file dirname [info script]] clock_gate_view.tcl]

proc progress {text} {
  puts "flat-timing: $::mode $::corner: $text"
  flush stdout
}

proc fail {text} {
  progress "FAIL $text"
  exit 1
}

# Run one read, failing on a Tcl error or an error line that it logs. Warnings fail too, except under
# lenient, where they are kept for the report. Tap and filler cells have no timing view, and OpenROAD warns
# on every hierarchical link, both as expected.
set warnings {}
proc checked_read {label command {lenient 0}} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $command} message]
  set log [utl::redirectStringEnd]
  set lines [split $log \n]
  set errors [lsearch -all -inline -regexp $lines {\[(ERROR|CRITICAL)}]
  set faults [lsearch -all -inline -regexp $lines {\[WARNING}]
  set faults [lsearch -all -inline -not -regexp $faults {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\w* has no liberty cell}]
  set faults [lsearch -all -inline -not -regexp $faults {ORD-0011\] Hierarchical flow}]
  if {$failed} { fail "$label: $message [lindex $errors 0]" }
  if {[llength $errors]} { fail "$label: [llength $errors] errors, first: [lindex $errors 0]" }
  if {$lenient} {
    foreach line $faults { lappend ::warnings "$label: [string trim $line]" }
  } elseif {[llength $faults]} {
    fail "$label: [llength $faults] warnings, first: [lindex $faults 0]"
  }
}

# Run a report and return its text, failing on an error
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { fail "[lindex $args 0]: $message" }
  return $text
}

# Check every input before reading any
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) \
  [list $::env(FLAT_GROUP_NETLIST) $::env(FLAT_GROUP_SPEF) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]]
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

# Read the physical views, then one corner's Liberty with the clock gates' arcs opened as the flow check
# reads them
progress "reading [llength $::env(FLAT_LEFS)] LEF and [llength $::env(FLAT_LIBS)] Liberty files"
foreach lef $::env(FLAT_LEFS) {
  if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
set view_dir [file join [file dirname $report_file] liberty_${mode}_$corner]
set libs {}
foreach lib $::env(FLAT_LIBS) {
  if {[catch {
    set view [clock_gate_view $lib $view_dir]
    read_liberty $view
  } message]} { fail "read_liberty $lib: $message" }
  lappend libs $view
}
if {[llength [get_lib_cells -quiet */$group_module]]} {
  fail "a Liberty view of $group_module is loaded, so the partition would not be timed from its netlist"
}

# Link the top with the partition's own netlist under each instance
progress "reading $::env(FLAT_GROUP_NETLIST) and $::env(FLAT_TOP_NETLIST)"
checked_read "read_verilog partition" [list read_verilog $::env(FLAT_GROUP_NETLIST)]
checked_read "read_verilog top" [list read_verilog $::env(FLAT_TOP_NETLIST)]
set top_module [expr {[info exists ::env(FLAT_TOP_MODULE)] ? $::env(FLAT_TOP_MODULE) : "sfu"}]
checked_read "link_design $top_module" [list link_design -hier $top_module]

# Find the partition's instances in the top netlist and check that each holds the netlist's cells
set netlist [open $::env(FLAT_TOP_NETLIST)]
set groups [regexp -all -inline -line -- "^\\s*$group_module\\s+(\\S+)\\s*\\(" [read $netlist]]
close $netlist
set groups [lsort [lmap {line name} $groups { set name }]]
if {![llength $groups]} { fail "no instance of $group_module in $::env(FLAT_TOP_NETLIST)" }
set leaf_total [sta::network_leaf_instance_count]
set group_leaves {}
foreach group $groups {
  set count [llength [get_cells -quiet $group/*]]
  if {$count == 0} { fail "$group has no cells: linked as a black box" }
  dict set group_leaves $group $count
}
progress "linked $top_module flat: $leaf_total cells, [llength $groups] instances of $group_module"

# Read the partition's parasitics into each instance, then the top's own
foreach group $groups {
  progress "reading $::env(FLAT_GROUP_SPEF) into $group"
  checked_read "read_spef -path $group" [list read_spef -path $group $::env(FLAT_GROUP_SPEF)]
}
progress "reading $::env(FLAT_TOP_SPEF)"
checked_read "read_spef top" [list read_spef $::env(FLAT_TOP_SPEF)]

# Check that every net with a load has parasitics; tie cells and unloaded outputs need none
set unannotated {}
foreach line [split [captured report_parasitic_annotation -report_unannotated] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { fail "report_parasitic_annotation: unknown pin $name" }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics, first driven by [lindex $unannotated 0]"
}

# Read the mode's constraints; the top's clocks reach the partition through its clk pin
set tree_built [expr {$::env(FLAT_TOP_TREE) eq "1"}]
set ::clock_tree_built $tree_built
progress "reading $::env(FLAT_SDC)"

# Count the port budgets from the mean clock arrival at the top's own registers, as the top level does, where
# each partition is a timing view without registers. With the partitions' registers in the mean, the
# reference register moved later and every input hold path at the port registers read about 15 ps worse.
proc flat_top_registers {command args} {
  lmap pin [$command {*}$args] {
    set name [get_full_name $pin]
    if {[lsearch -exact $::group_prefixes [string range $name 0 [string first / $name]]] >= 0} continue
    set pin
  }
}
set group_prefixes [lmap group $groups { string cat $group / }]
set register_commands {}
foreach command {::all_registers ::sta::all_registers} {
  if {[llength [info commands $command]]} { lappend register_commands $command }
}
foreach command $register_commands {
  rename $command ::flat_saved[string map {:: _} $command]
  proc $command {args} "flat_top_registers ::flat_saved[string map {:: _} $command] {*}\$args"
}
checked_read "read_sdc" [list source $::env(FLAT_SDC)] 1
foreach command $register_commands {
  rename $command {}
  rename ::flat_saved[string map {:: _} $command] $command
}

# Derate the typical-only macros of every level by 10%, as each level's own constraints do
set typical_cells [get_lib_cells -quiet [lmap name $::env(FLAT_TYPICAL_MACROS) { format */%s $name }]]
if {[llength $typical_cells]} {
  set_timing_derate -early 0.90 -cell_delay $typical_cells
  set_timing_derate -late 1.10 -cell_delay $typical_cells
}

# Propagate the clocks once the top has its tree. Before that every clock stays ideal, which stands for a
# top tree balanced to the partitions' own.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Count the endpoints that no check reaches, such as the data pins of registers without a clock
progress "checking for unconstrained endpoints"
set unconstrained {}
set unconstrained_count 0
foreach line [split [captured check_setup -verbose -unconstrained_endpoints] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> unconstrained_count]} continue
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unconstrained $pin
    continue
  }
  fail "check_setup: unparsed line '$line'"
}
if {$unconstrained_count != [llength $unconstrained]} {
  fail "check_setup: counted $unconstrained_count unconstrained endpoints but listed [llength $unconstrained]"
}
set first_unconstrained [expr {[llength $unconstrained] ? [lindex $unconstrained 0] : "none"}]

# Whole design
progress "timing"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Paths across the partition's boundary, in and out, without its clock pin
set boundary {}
foreach group $groups {
  lappend boundary {*}[get_pins -quiet $group/*]
}
set boundary [lsearch -all -inline -not -glob [lmap pin $boundary { get_full_name $pin }] */clk]
proc crossing_slack {side pins} {
  set text [captured report_checks -path_delay $side -through [get_pins $pins] -format slack_only -digits 1]
  if {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} { return $slack }
  return "none"
}
set setup_crossing [crossing_slack max $boundary]
set hold_crossing [crossing_slack min $boundary]

# Write the session's report
set out [open $report_file w]
puts $out "Flat timing, mode $mode, corner $corner"
puts $out ""
puts $out "Top netlist: $::env(FLAT_TOP_NETLIST)"
puts $out "Top parasitics: $::env(FLAT_TOP_SPEF) ($::env(FLAT_TOP_PARASITICS))"
puts $out "Top clock tree: [expr {$tree_built ? "built, clocks propagated" : "not built, so every clock is ideal at both levels"}]"
puts $out "Partition netlist: $::env(FLAT_GROUP_NETLIST)"
puts $out "Partition parasitics: $::env(FLAT_GROUP_SPEF), read into [join $groups {, }]"
puts $out "Constraints: $::env(FLAT_SDC)"
puts $out "Liberty ($corner): [join $libs "\n  "]"
puts $out "Typical-only macros derated 10%: [join [lsort -unique [lmap cell $typical_cells { get_name $cell }]] {, }]"
puts $out "Cells: $leaf_total, of which [join [lmap {group count} $group_leaves { format "%s %d" $group $count }] {, }]"
puts $out ""
puts $out "Parasitics: every net with a load is annotated"
puts $out "Warnings while reading the constraints: [llength $warnings], listed in the session's log"
foreach line $warnings { puts "flat timing warning, $line" }
puts $out ""
puts $out [format "Setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
puts $out "Worst setup slack across the partition boundary: $setup_crossing ps; hold: $hold_crossing ps"
puts $out "Unconstrained endpoints: $unconstrained_count"
foreach pin [lrange $unconstrained 0 19] { puts $out "  $pin" }
if {$unconstrained_count > 20} { puts $out "  and [expr {$unconstrained_count - 20}] more" }
puts $out ""
puts $out "== Worst setup paths"
puts $out [captured report_checks -path_delay max -group_path_count $path_count -format end]
puts $out "== Worst hold paths"
puts $out [captured report_checks -path_delay min -group_path_count $path_count -format end]
puts $out "== Worst setup paths across the partition boundary"
puts $out [captured report_checks -path_delay max -through [get_pins $boundary] \
  -group_path_count $path_count -fields {slew capacitance fanout} -digits 1]
puts $out "== Worst hold paths across the partition boundary"
puts $out [captured report_checks -path_delay min -through [get_pins $boundary] \
  -group_path_count $path_count -fields {slew capacitance fanout} -digits 1]
close $out

# Group pin figures for the budget report: each group's reference register, the register nearest the mean
# clock arrival at its own registers, then arrival and slack at the cell behind each input pin and at the
# driver of each output pin, found on the net inside the group that carries the pin's name. Clock gates and
# macros are no sinks of the tree and stay out of the mean.
if {[info exists ::env(FLAT_BUDGET_PINS)]} {
  set pins_file [file rootname $result_file].pins.tsv
  set out [open $pins_file.new w]
  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach group $groups {
    set arrivals {}
    foreach pin $clock_pins {
      set name [get_full_name $pin]
      if {![string match $group/* $name]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} continue
      lappend arrivals [list $name $early $late]
    }
    if {![llength $arrivals]} { fail "no clocked register in $group" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]] / [llength $arrivals]}]
    set reference [lindex [lsort -real -index 0 [lmap entry $arrivals {
      list [expr {abs(([lindex $entry 1] + [lindex $entry 2]) / 2 - $mean)}] {*}$entry }]] 0]
    puts $out [join [list reference $group [lindex $reference 1] [llength $arrivals] [format %.4f $mean] \
      [format %.4f [lindex $reference 2]] [format %.4f [lindex $reference 3]]] \t]

    # Inputs at their loads inside the group, outputs at their drivers
    foreach pin [get_pins -quiet $group/*] {
      set name [get_full_name $pin]
      if {$name eq "$group/clk"} continue
      set direction [get_property $pin direction]
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_property $leaf is_hierarchical]} continue
        if {($direction eq "input") == ([get_property $leaf direction] eq "input")} { lappend leaves $leaf }
      }
      if {![llength $leaves]} { fail "no cell behind $name" }
      foreach leaf $leaves {
        set figures {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                          slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          set value [get_property $leaf $property]
          lappend figures [expr {[string is double -strict $value] ? [format %.4f $value] : "none"}]
        }
        puts $out [join [concat [list pin $name $direction [get_full_name $leaf]] $figures] \t]
      }
    }
  }
  close $out
  file rename -force $pins_file.new $pins_file
  progress "group pin figures in [file tail $pins_file]"
}

# One line for the summary
set result [open $result_file w]
puts $result [join [list $mode $corner [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns] \
  [format %.1f $hold_tns] $setup_crossing $hold_crossing $unconstrained_count $first_unconstrained] \t]
close $result
progress [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f, crossing setup %s hold %s ps, %d unconstrained endpoints" \
  $setup_wns $setup_tns $hold_wns $hold_tns $setup_crossing $hold_crossing $unconstrained_count]
