# Settle time of scan_en before the clock edge

set level $::env(SETTLE_LEVEL)
set corner $::env(SETTLE_CORNER)
set port_name $::env(SETTLE_PORT)
set report_file $::env(SETTLE_REPORT)
set result_file $::env(SETTLE_RESULT)
set flat [info exists ::env(SETTLE_NETLISTS)]
set group_module [expr {[info exists ::env(SETTLE_GROUP_MODULE)] ? $::env(SETTLE_GROUP_MODULE) : ""}]
set group_result [expr {[info exists ::env(SETTLE_GROUP_RESULT)] ? $::env(SETTLE_GROUP_RESULT) : ""}]
file delete -force $result_file

proc progress {text} {
  puts "scan-en-settle: $::level [expr {$::flat ? "flat" : "by level"}] $::corner: $text"
  flush stdout
}

proc fail {text} {
  progress "FAIL $text"
  exit 1
}

# Run a report and return its text
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { fail "[lindex $args 0]: $message" }
  return $text
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Check every input before reading any
set inputs [concat $::env(SETTLE_LIBS) [list $::env(SETTLE_SDC) $::env(SETTLE_SPEF)]]
if {$flat} {
  lappend inputs {*}$::env(SETTLE_LEFS) {*}$::env(SETTLE_NETLISTS) $::env(SETTLE_GROUP_SPEF)
} else {
  lappend inputs $::env(SETTLE_ODB)
}
if {$group_result ne ""} { lappend inputs $group_result }
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

# Load the routed level, or both levels flat with the partition's netlist under each instance
if {$flat} {
  progress "reading [llength $::env(SETTLE_LEFS)] LEF and [llength $::env(SETTLE_LIBS)] Liberty files"
  foreach lef $::env(SETTLE_LEFS) { read_lef $lef }
  foreach lib $::env(SETTLE_LIBS) { read_liberty $lib }
  if {[llength [get_lib_cells -quiet */$group_module]]} { fail "a Liberty view of $group_module is loaded in a flat session" }
  foreach netlist $::env(SETTLE_NETLISTS) { read_verilog $netlist }
  link_design -hier $level

  # Find the partition's instances in the top netlist, since linking gives each a module name of its own
  set netlist [open [lindex $::env(SETTLE_NETLISTS) end]]
  set names [regexp -all -inline -line -- "^\\s*$group_module\\s+(\\S+)\\s*\\(" [read $netlist]]
  close $netlist
  set groups [lmap {line name} $names { get_cells $name }]
  if {![llength $groups]} { fail "no instance of $group_module in $level" }
  foreach group $groups {
    if {![llength [get_cells -quiet [get_full_name $group]/*]]} { fail "[get_full_name $group] is linked as a black box" }
  }
} else {
  progress "reading [file tail $::env(SETTLE_ODB)] and [llength $::env(SETTLE_LIBS)] Liberty files"
  read_db $::env(SETTLE_ODB)
  foreach lib $::env(SETTLE_LIBS) { read_liberty $lib }
  set groups [expr {$group_module eq "" ? {} : [get_cells -quiet -filter "ref_name == $group_module" *]}]
  if {$group_module ne "" && ![llength $groups]} { fail "no instance of $group_module in $level" }
}

# Read the functional constraints and propagate the clocks. clock_tree_built is left unset, so that every
# port budget counts from the ideal clock edge: scan_en is timed from that edge, and an input delay with a
# reference pin can't be replaced.
progress "reading [file tail $::env(SETTLE_SDC)]"
read_sdc $::env(SETTLE_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics, the partition's into each instance when flat
if {$flat} {
  foreach group $groups {
    progress "reading [file tail $::env(SETTLE_GROUP_SPEF)] into [get_full_name $group]"
    read_spef -path [get_full_name $group] $::env(SETTLE_GROUP_SPEF)
  }
}
progress "reading [file tail $::env(SETTLE_SPEF)]"
read_spef $::env(SETTLE_SPEF)

# Free the port from its case analysis
set port [get_ports -quiet $port_name]
if {![llength $port]} { fail "no port $port_name in $level" }
unset_case_analysis $port

# Check that every wire that the port drives has parasitics
set reached {}
foreach pin [get_fanout -from $port] { dict set reached [get_full_name $pin] 1 }
set bare {}
foreach line [split [captured report_parasitic_annotation -report_unannotated] \n] {
  set name [string trim $line]
  if {[dict exists $reached $name]} { lappend bare $name }
}
if {[llength $bare]} { fail "[llength $bare] wires from $port_name without parasitics, first driven by [lindex $bare 0]" }

# Time the port from each clock's edge in turn, keeping the checks of that clock alone
set rows {}
set timed {}
set boundary {}
foreach clock_name $::env(SETTLE_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} { fail "no clock $clock_name in [file tail $::env(SETTLE_SDC)]" }
  set launch [lindex [$clock waveform] 0]
  set_input_delay 0 -clock $clock $port
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set count 0
  foreach end $ends {
    if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} continue
    if {[get_name [$end target_clk]] ne $clock_name || [get_name [$end startpoint_clock]] ne $clock_name} continue
    set pin [$end pin]
    set endpoint [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set period [expr {[$end target_clk_time] - $launch}]
    set settle [ps [expr {$period - [$end slack]}]]
    set delay [ps [expr {[$end data_arrival_time] - $launch}]]
    set setup [ps [$end margin]]
    set latency [ps [$end target_clk_delay]]
    set other [expr {$settle - $delay - $setup + $latency}]
    lappend rows [list $clock_name $settle $delay $setup $latency $other $endpoint $cell]
    dict set timed $endpoint 1
    incr count
  }
  if {!$count} { fail "no timed path from $port_name to any endpoint of $clock_name" }
  progress "$clock_name: $count endpoints timed from $port_name"

  # Note the arrival at the partitions' pins, where their timing views have no arc from the port
  if {!$flat} {
    foreach group $groups {
      set pin [get_pins [get_full_name $group]/$port_name]
      dict set boundary $clock_name [get_full_name $group] \
        [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
  }
  unset_input_delay -clock $clock $port
}

# Check that every endpoint that the port reaches was timed, the partitions' pins aside
set untimed {}
foreach pin [get_fanout -from $port -endpoints_only] {
  set name [get_full_name $pin]
  if {[dict exists $timed $name]} continue
  if {!$flat && [get_property [get_cells -of_objects $pin] ref_name] eq $group_module} continue
  lappend untimed $name
}
if {[llength $untimed]} { fail "[llength $untimed] endpoints reached from $port_name but not timed, first [lindex $untimed 0]" }

# Rank the endpoints of each clock, worst settle time first
set rows [lsort -real -decreasing -index 1 $rows]
set worst {}
foreach row $rows {
  if {![dict exists $worst [lindex $row 0]]} { dict set worst [lindex $row 0] $row }
}

# Combine each partition's own figure with the wire to its pin and the clock's latency to its clock pin
set combined {}
if {$group_result ne ""} {
  set file [open $group_result]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "own"} continue
    lassign $fields kind clock_name source group_settle
    if {![dict exists $boundary $clock_name]} { fail "$clock_name of $group_module is not timed at $level" }
    foreach group $groups {
      set name [get_full_name $group]
      set wire [dict get $boundary $clock_name $name]
      set latency [get_property [get_pins $name/$source] arrival_min_rise]
      if {![string is double -strict $latency]} { fail "no $clock_name arrival at $name/$source" }
      lappend combined [list $clock_name [expr {$wire + $group_settle - $latency}] $wire $group_settle $latency $name]
    }
  }
  if {![llength $combined]} { fail "no figure of $group_module in $group_result" }
  set combined [lsort -real -decreasing -index 1 $combined]
}

# Describe each endpoint by its cell's kind and pin
proc kind {row} {
  return "[regsub {x[0-9p]+_ASAP7.*} [lindex $row 7] {}]/[lindex [split [lindex $row 6] /] end]"
}

# Write the report
set out [open $report_file w]
puts $out "Settle time of $port_name before the clock edge, $level [expr {$flat ? "flat" : "by level"}], $corner corner"
puts $out ""
if {$flat} {
  puts $out "Netlists: [join $::env(SETTLE_NETLISTS) {, }]"
  puts $out "Parasitics: $::env(SETTLE_GROUP_SPEF) in [join [lmap group $groups { get_full_name $group }] {, }], $::env(SETTLE_SPEF)"
} else {
  puts $out "Layout: $::env(SETTLE_ODB)"
  puts $out "Parasitics: $::env(SETTLE_SPEF)"
}
puts $out "Constraints: $::env(SETTLE_SDC), without the case analysis on $port_name, which gets an input delay of 0"
puts $out "  from the rising edge of each clock in turn; clocks propagated"
puts $out "Liberty: [join $::env(SETTLE_LIBS) "\n  "]"
puts $out ""
puts $out "The settle time is the period less the setup slack: the delay from $port_name to the endpoint, plus the"
puts $out "setup time and uncertainty, less the capture clock's latency from its pin. All figures in ps."
foreach clock_name $::env(SETTLE_CLOCKS) {
  set own [lsearch -all -inline -index 0 -exact $rows $clock_name]
  puts $out ""
  puts $out "== $clock_name"
  puts $out ""
  set kinds {}
  set counts {}
  foreach row $own {
    set name [kind $row]
    dict incr counts $name
    if {![dict exists $kinds $name]} { dict set kinds $name $row }
  }
  puts $out "Endpoints timed: [llength $own]"
  puts $out [format "%-14s %7s %7s %7s %7s %7s  %s" kind endpoints settle delay setup latency worst]
  dict for {name row} $kinds {
    puts $out [format "%-14s %7d %7.1f %7.1f %7.1f %7.1f  %s" $name [dict get $counts $name] \
      {*}[lmap index {1 2 3 4} { lindex $row $index }] [lindex $row 6]]
  }
  puts $out ""
  puts $out "Worst endpoints"
  puts $out [format "%7s %7s %7s %7s %7s  %s" settle delay setup latency other endpoint]
  foreach row [lrange $own 0 9] {
    puts $out [format "%7.1f %7.1f %7.1f %7.1f %7.1f  %s (%s)" {*}[lrange $row 1 7]]
  }

  # List the worst endpoint of the level's own registers and of each partition instance
  if {$flat} {
    set regions {}
    foreach row $own {
      set region [lindex [split [lindex $row 6] /] 0]
      if {[lsearch -exact [lmap group $groups { get_full_name $group }] $region] < 0} { set region "$level own" }
      if {![dict exists $regions $region]} { dict set regions $region $row }
    }
    puts $out ""
    puts $out "Worst endpoint of each region"
    dict for {region row} $regions {
      puts $out [format "%-16s %7.1f  %s" $region [lindex $row 1] [lindex $row 6]]
    }
  }

  # Show the path to the worst endpoint
  set_input_delay 0 -clock [get_clocks $clock_name] $port
  puts $out ""
  puts $out [captured report_checks -from $port -to [get_pins [lindex $own 0 6]] -path_delay max \
    -fields {slew capacitance fanout} -digits 1]
  unset_input_delay -clock [get_clocks $clock_name] $port
}

# Write the partitions' figures, then the block's
if {[llength $combined]} {
  puts $out ""
  puts $out "== Partitions"
  puts $out ""
  puts $out "The timing views of $group_module carry no arc from $port_name, so each instance's figure is the wire"
  puts $out "to its pin, plus its own settle time ([file tail $group_result]), less the clock's latency to its clock pin."
  puts $out [format "%-8s %7s %7s %7s %7s  %s" clock settle wire own latency instance]
  foreach row $combined {
    puts $out [format "%-8s %7.1f %7.1f %7.1f %7.1f  %s" {*}$row]
  }
}
puts $out ""
puts $out "== Settle time at the pins of $level"
puts $out ""
set block {}
foreach clock_name $::env(SETTLE_CLOCKS) {
  set candidates {}
  if {[dict exists $worst $clock_name]} {
    set row [dict get $worst $clock_name]
    lappend candidates [list [lindex $row 1] [lindex $row 6]]
  }
  foreach row [lsearch -all -inline -index 0 -exact $combined $clock_name] {
    lappend candidates [list [lindex $row 1] "[lindex $row 5]/$port_name and on"]
  }
  if {![llength $candidates]} continue
  set pick [lindex [lsort -real -decreasing -index 0 $candidates] 0]
  dict set block $clock_name $pick
  puts $out [format "%-8s %7.1f  at %s" $clock_name {*}$pick]
}
close $out

# Write the figures for the summary and for the level above
set out [open $result_file.new w]
dict for {clock_name row} $worst {
  set source [get_full_name [lindex [[get_clocks $clock_name] sources] 0]]
  puts $out [join [concat [list own $clock_name $source] [lmap value [lrange $row 1 5] { format %.1f $value }] \
    [lrange $row 6 7]] \t]
}
foreach row $combined {
  puts $out [join [concat [list group [lindex $row 0]] [lmap value [lrange $row 1 4] { format %.1f $value }] \
    [lindex $row 5]] \t]
}
dict for {clock_name pick} $block {
  puts $out [join [list block $clock_name [format %.1f [lindex $pick 0]] [lindex $pick 1]] \t]
  progress [format "%s: settle %.1f ps before the edge at the pins, worst at %s" $clock_name {*}$pick]
}
close $out
file rename -force $result_file.new $result_file
