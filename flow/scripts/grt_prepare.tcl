# Global routing preparation

source $::env(FLOW_SCRIPTS)/place_rules.tcl

# repair hold by path class
if {[info exists ::env(SCAN_HOLD_MARGIN)]} {
  source $::env(FLOW_SCRIPTS)/hold_classes.tcl
}

# slew margin of the repair on global routes, where the level sets one
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
