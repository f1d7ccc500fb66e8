# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en in [$block getName]"
}

# Replace each DFFHQN by the SDFH of the same drive and Vt, keeping its name and nets
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $flop -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $flop]} { lappend left "[$inst getName] ($flop)" }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend left "[$inst getName] ($flop)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report what stays unscanned; only registers named by SCAN_UNSCANNED may stay so
puts "scan: $swapped flops swapped to SDFH"
set allowed {}
if {[info exists ::env(SCAN_UNSCANNED)]} { set allowed $::env(SCAN_UNSCANNED) }
set refused 0
foreach item $left {
  if {$allowed ne "" && [regexp $allowed $item]} {
    puts "scan: left unscanned $item"
  } else {
    puts "scan: no scan twin for $item"
    incr refused
  }
}
if {$refused} {
  error "scan: $refused registers have no scan twin"
}
