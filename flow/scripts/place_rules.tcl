# Placement rules before each legalization

source $::env(FLOW_SCRIPTS)/rules.tcl
pad_wide_cells
