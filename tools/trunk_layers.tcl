# Clock trunk layers, held per net

# The router's layer range for clock nets binds the global route only, and
# the detailed router then joined nearby trunk buffers on M2 and bent some
# trunks onto M4 and M5. A range set on each net holds in both.
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set trunk_nets {}

# take every clock net that drives a clock buffer
# Such a net is above the last buffer level even where it also clocks an SRAM
# gate or a register, and those loads join it through their pin stacks.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers > 0} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  error "trunk: no clock net above the last buffer level"
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "trunk: [llength $trunk_nets] clock nets held to $trunk_layers"
