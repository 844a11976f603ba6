# Placement rules before each legalization

source $::env(FLOW_SCRIPTS)/rules.tcl
pad_wide_cells

# apply the level's router settings
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}
