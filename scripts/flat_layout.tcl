# Netlist and wire estimate of a placed level

proc fail {text} {
  puts "flat-timing: FAIL $text"
  exit 1
}

# Read the layout views and the placed DEF, stopping on any error
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) [list $::env(FLAT_DEF)]] {
  if {![file readable $file]} { fail "missing input $file" }
}
foreach lef $::env(FLAT_LEFS) {
  if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
puts "flat-timing: reading $::env(FLAT_DEF)"
if {[catch {read_def $::env(FLAT_DEF)} message]} { fail "read_def $::env(FLAT_DEF): $message" }

# Write the netlist as placed
file mkdir [file dirname $::env(FLAT_NETLIST)]
write_verilog $::env(FLAT_NETLIST)

# Estimate every net from the placement, with the flow's wire settings
source $::env(FLAT_PARASITICS)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
if {![file exists $::env(FLAT_SPEF)] || [file size $::env(FLAT_SPEF)] == 0} {
  fail "no estimated parasitics written to $::env(FLAT_SPEF)"
}
puts "flat-timing: wrote $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
