# Export of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_ROOT)/scripts/utilization.tcl

set out $::env(EXPORT_DIR)
file mkdir $out

# layout and netlist
write_def $out/final.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/final.v

# extracted parasitics, one corner at a time
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}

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
