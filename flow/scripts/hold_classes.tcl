# Hold repair by path class

# Shift links (a scan flop's output to the next flop's scan input) are
# repaired to SCAN_HOLD_MARGIN, every other endpoint to HOLD_SLACK_MARGIN.
# The two margins follow each class's measured gap between this flow's hold
# figures and sign-off's. The stock repair runs first with the shift links
# excluded, then a hold-only pass covers them at their own margin.

# scan inputs fed from a scan flop, through buffers and inverters
proc shift_link_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} break
      set master [[$driver getInst] getMaster]
      if {[string match "SDFH*" [$master getName]]} {
        lappend pins [sta::find_pin "[$inst getName]/SI"]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $pins
}

if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
}

proc ::repair_timing_helper {args} {
  # free the delay cells
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat "*/" $cell}]]
  }

  set links [shift_link_pins]
  puts "hold: [llength $links] shift links repaired to $::env(SCAN_HOLD_MARGIN) ps, the rest to $::env(HOLD_SLACK_MARGIN) ps"
  set_false_path -hold -to $links
  set level_args [expr {[info exists ::env(REPAIR_ARGS)] ? $::env(REPAIR_ARGS) : ""}]
  repair_timing_stock {*}$args {*}$level_args
  unset_path_exceptions -hold -to $links
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
}
