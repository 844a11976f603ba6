# Global routing preparation

source $::env(FLOW_SCRIPTS)/place_rules.tcl

# repair hold by path class
if {[info exists ::env(SCAN_HOLD_MARGIN)]} {
  source $::env(FLOW_SCRIPTS)/hold_classes.tcl
}
