# Clock tree preparation

source $::env(FLOW_SCRIPTS)/place_rules.tcl

# detach the SRAM clock gates
# A gate that clocks only an SRAM would go on the tree builder's macro tree
# and fire about 150 ps before the registers. The gates are taken off the
# clock here and hung on the register tree once it is built.
set ::detached_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set macros 0
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { incr macros } else { incr others }
  }
  if {$macros == 0 || $others > 0} continue
  set clock [$inst findITerm CLK]
  lappend ::detached_gates [list [$inst getName] [[$clock getNet] getName]]
  $clock disconnect
}
puts "clock: [llength $::detached_gates] SRAM clock gates detached from the clock"

# detach the spare flops, where the level asks
# A spare flop holds no state until a metal-only change uses it, so it is
# kept off the tree builder's sinks and hung on the nearest register leaf
# once the tree is built. As sinks, the top's groups in the channels and
# strips drew leaves and branches of their own.
set ::detached_spares {}
if {[info exists ::env(SPARE_FLOPS_ON_LEAVES)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    lappend ::detached_spares [list [$inst getName] [[$clock getNet] getName]]
    $clock disconnect
  }
  puts "clock: [llength $::detached_spares] spare flops detached from the clock"
}

# the spare cells are fixed where they were added; count them, and fix any
# that a placement step freed, before the tree is built
set fixed 0
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr freed
    }
    incr fixed
  }
}
puts "spare: $fixed spare cells fixed, $freed of them fixed again here"
