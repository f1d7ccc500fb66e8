# SRAM clocks off the tree
# Detach the SRAMs' clock pins so that the tree builder does not put them on a macro tree of their own;
# post_cts.tcl hangs each one on the nearest leaf of the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne $::env(TREE_CLOCK_PORT)} continue
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "sram clocks: [llength $::sram_clock_pins] SRAM clock pins detached from $::env(TREE_CLOCK_PORT)"
