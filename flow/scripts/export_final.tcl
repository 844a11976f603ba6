# Export of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_ROOT)/scripts/utilization.tcl

set out $::env(EXPORT_DIR)
file mkdir $out

# layout and netlist
write_def $out/final.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/final.v

# extracted parasitics at each corner
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  puts "export: FAIL missing $spef"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# read the functional constraints on the routed tree, as sign-off does
# The SDC that the flow saves holds the reference pins chosen before routing,
# so the port budgets would count from a stale clock arrival. Scan enable is
# held at 0 here, as in the functional mode of sign-off.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# cell figures
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
puts [format "export: cells %d, cell area %.1f um2" $cells $cell_area]
puts [format "export: die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "export: slvt_share %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts [format "export: utilization %.1f %%" [plan_utilization]]

# timing figures
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "export: setup worst slack %.1f ps, total negative slack %.1f ps" $setup_wns $setup_tns]
puts [format "export: hold worst slack %.1f ps, total negative slack %.1f ps" $hold_wns $hold_tns]

# worst paths, for comparison with sign-off
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
