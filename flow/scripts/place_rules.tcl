# Placement rules before each legalization

source $::env(FLOW_SCRIPTS)/rules.tcl
pad_wide_cells

# apply the level's router settings
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}

# crosstalk repair, where the level sets it
if {[info exists ::env(NOISE_REPAIR)]} {
  source $::env(NOISE_REPAIR_TCL)
}
