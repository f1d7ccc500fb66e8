# Scan chain tracing

set top $::env(SCAN_TOP)
set input $::env(SCAN_INPUT)
set work_dir $::env(SCAN_DIR)

proc progress {text} {
  puts "scan-shift: $text"
  flush stdout
}

# Read the layout or the netlist
foreach lef $::env(SCAN_LEFS) { read_lef $lef }
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_verilog $input
  link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} { error "no design $top in $input" }

# Write the netlist to simulate, without cells that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]} }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
set netlist $work_dir/$top.v
if {[file extension $input] eq ".def"} {
  write_verilog -remove_cells $physical $netlist
} else {
  file copy -force $input $netlist
}
progress "netlist $netlist"

# Chains of hardened blocks: master, chain, length and inversion, from their own traces
set inner {}
foreach file $::env(SCAN_BLOCK_CHAINS) {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) chain (\d+) length (\d+) inverting (\d) clock (\S+)} $line -> master chain length inverting clock]} {
      dict set inner $master $chain [list $length $inverting $clock]
    }
  }
  close $handle
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Clock port of a register, back through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {![llength $driver]} { return "" }
    lassign $driver kind object
    if {$kind eq "port"} { return [$object getName] }
    set inst [$object getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} { set iterm $found; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# Walk one chain back from its scan_out port to a scan_in port
proc trace {block inner index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set length 0
  set inverting 0
  set flops {}
  set blocks {}
  set visited {}
  while 1 {
    if {$net eq "NULL"} { return [list broken "unconnected net after $length registers"] }
    if {[dict exists $visited [$net getName]]} { return [list broken "loop at net [$net getName]"] }
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {![llength $driver]} { return [list broken "net [$net getName] has no driver"] }
    lassign $driver kind object
    if {$kind eq "port"} {
      set name [$object getName]
      if {$name ne "scan_in\[$index\]"} { return [list broken "reaches port $name"] }
      return [list ok $length $inverting [lreverse $flops] $blocks]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "QN"} {
      incr length
      set inverting [expr {!$inverting}]
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm A] ne "NULL"} {
      if {[string match *INV* $master]} { set inverting [expr {!$inverting}] }
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> chain] && [dict exists $inner $master $chain]} {
      lassign [dict get $inner $master $chain] inner_length inner_inverting inner_clock
      incr length $inner_length
      set inverting [expr {$inverting ^ $inner_inverting}]
      lappend blocks [list $inst $chain $inner_clock]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } else {
      return [list broken "reaches [pin_name $object] ($master)"]
    }
  }
}

# Trace every chain
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match "scan_out\\\[*\\\]" [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set indexes [lsort -integer [lmap name $ports { regexp -inline {\d+} $name }]]
if {![llength $indexes]} { error "no scan_out ports on $top" }
set chains_file [open $work_dir/chains.txt w]
set broken 0
set flops_in_chains 0
set lengths {}
set inverts {}
set clocks {}
foreach index $indexes {
  set result [trace $block $inner $index]
  if {[lindex $result 0] eq "broken"} {
    progress "FAIL chain $index broken: [lindex $result 1]"
    puts $chains_file "$top chain $index broken [lindex $result 1]"
    lappend lengths 0
    lappend inverts 0
    lappend clocks ""
    incr broken
    continue
  }
  lassign $result status length inverting flops blocks
  if {[llength $flops]} {
    set clock [clock_port [[lindex $flops 0] findITerm CLK]]
  } else {
    lassign [lindex $blocks 0] inst chain inner_clock
    set clock [clock_port [$inst findITerm $inner_clock]]
  }
  if {$clock eq ""} { error "chain $index: no clock port found" }
  incr flops_in_chains [llength $flops]
  lappend lengths $length
  lappend inverts $inverting
  lappend clocks $clock
  set through [lmap item $blocks { string cat "[[lindex $item 0] getName] chain [lindex $item 1]" }]
  progress "chain $index: $length registers, [expr {$inverting ? "inverting" : "not inverting"}], clock $clock[expr {[llength $through] ? ", through [join $through {, }]" : ""}]"
  puts $chains_file "$top chain $index length $length inverting $inverting clock $clock"
}
close $chains_file

# Scan registers outside every chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
progress "[llength $indexes] chains, $broken broken, $flops_in_chains of $scan_flops scan registers of $top in them"
set unchained [expr {$scan_flops - $flops_in_chains}]
if {$unchained} { progress "FAIL $unchained scan registers are in no chain" }

# Testbench parameters: chain lengths, inversions, and the design's ports
set width [expr {[lindex $indexes end] + 1}]
set handle [open $work_dir/chains.svh w]
puts $handle "// Generated by tests/scan/trace_chains.tcl from $input"
puts $handle "localparam int CHAINS = $width;"
set length_list {}
set invert_list {}
for {set index 0} {$index < $width} {incr index} {
  set at [lsearch $indexes $index]
  lappend length_list [expr {$at < 0 ? 0 : [lindex $lengths $at]}]
  lappend invert_list [expr {$at < 0 ? 0 : [lindex $inverts $at]}]
}
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join $length_list {, }]};"
puts $handle "localparam bit INVERTING \[CHAINS\] = '{[join $invert_list {, }]};"
close $handle

set clock_ports [lsort -unique [lsearch -all -inline -not $clocks ""]]
set connections {}
set seen {}
foreach bterm [$block getBTerms] {
  set name [regsub {\[\d+\]$} [$bterm getName] {}]
  if {[dict exists $seen $name] || [$bterm getSigType] in {POWER GROUND}} continue
  dict set seen $name 1
  if {$name in $clock_ports} {
    lappend connections ".$name\(clock)"
  } elseif {$name in {scan_en scan_in scan_out}} {
    lappend connections ".$name\($name)"
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend connections ".$name\('0)"
  }
}
set handle [open $work_dir/design.svh w]
puts $handle "// Generated by tests/scan/trace_chains.tcl from $input"
puts $handle "$top unit (\n  [join $connections ",\n  "]\n);"
close $handle

exit [expr {$broken || $unchained}]
