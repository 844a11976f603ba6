# Placement rules before each legalization

source $::env(FLOW_SCRIPTS)/rules.tcl
pad_wide_cells

# crosstalk repair, where the level sets it
if {[info exists ::env(NOISE_REPAIR)]} {
  source $::env(NOISE_REPAIR_TCL)
}
