# Scan chain stitching by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} { set iterm $found; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set reader [$load getInst]
        set master [[$reader getMaster] getName]
        if {$reader eq $inst || ![$load isInputSignal]} continue
        if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} { return $reader }
        if {[regexp {^(INV|BUF|HB)} $master]} { lappend next_nets [[$reader findITerm Y] getNet] }
      }
    }
    set nets $next_nets
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} { error "scan: no clock port found for [$inst getName]" }
  dict lappend flops $domain $inst
}

# Chains of each domain; SCAN_CHAINS pairs a clock port with its chain indexes
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set domain_chains $::env(SCAN_CHAINS)
} else {
  if {[dict size $flops] != 1} { error "scan: domains [dict keys $flops] need SCAN_CHAINS" }
  set indexes {}
  for {set chain 0} {$chain < $chain_count} {incr chain} { lappend indexes $chain }
  set domain_chains [list [lindex [dict keys $flops] 0] $indexes]
}
set sync_pattern {}
if {[info exists ::env(SCAN_SYNC_PATTERN)]} { set sync_pattern $::env(SCAN_SYNC_PATTERN) }

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain chains} $domain_chains {
  if {![dict exists $flops $domain]} { error "scan: no flops on clock $domain" }
  set members [dict get $flops $domain]

  # Order the chains west to east by their scan_out pins
  set placed_chains {}
  foreach chain $chains {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend placed_chains [list $chain [$box xMin]]
  }
  set chains [lmap item [lsort -real -index 1 $placed_chains] { lindex $item 0 }]

  # Pair each synchronizer's first stage with the register that its output loads, through buffers or inverters
  set followers {}
  if {$sync_pattern ne ""} {
    foreach inst $members {
      if {![regexp $sync_pattern [$inst getName]]} continue
      set next [second_stage $inst]
      if {$next eq ""} { error "scan: no second stage found for [$inst getName]" }
      dict set followers $inst $next
    }
  }
  set seconds [dict values $followers]
  set members [lmap inst $members { expr {$inst in $seconds ? [continue] : $inst} }]

  # Cut the domain into equal slices by x, one for each chain
  set sorted [lsort -integer -index 1 [lmap inst $members { list $inst {*}[center $inst] }]]
  set total [llength $sorted]
  set count [llength $chains]
  for {set slice 0} {$slice < $count} {incr slice} {
    set chain [lindex $chains $slice]
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set part [lrange $sorted $first $last]

    # Snake through an even number of columns, so that the chain starts and ends at the south edge
    set size [llength $part]
    set columns [expr {max(2, 2 * int(round(sqrt($size / 40.0))))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set cells [lrange $part [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      set cells [lsort -integer -index 2 $cells]
      if {$column % 2} { set cells [lreverse $cells] }
      lappend order {*}[lmap item $cells { lindex $item 0 }]
    }

    # Follow each synchronizer's first stage by its own second stage, so that no chain ends on it
    set ordered {}
    foreach inst $order {
      lappend ordered $inst
      if {[dict exists $followers $inst]} { lappend ordered [dict get $followers $inst] }
    }
    set order $ordered

    # Wire scan_in, each QN to the next SI, and the last QN through a buffer to scan_out
    set previous [net_of_port $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }
    set port_net [net_of_port $block "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        $iterm disconnect
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan: chain $chain on $domain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    puts $report "chain $chain clock $domain length [llength $order]"
    foreach inst $order { puts $report "  [$inst getName]" }
  }
}
close $report

# Connect the supply pins of the scan-out buffers
global_connect
