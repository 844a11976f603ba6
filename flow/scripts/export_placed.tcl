# Export of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_ROOT)/scripts/utilization.tcl

set out $::env(EXPORT_DIR)
file mkdir $out

# layout and netlist
write_def $out/placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/placed.v

# figures
estimate_parasitics -placement
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  incr cells
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
puts [format "export: cells %d" $cells]
puts [format "export: slvt_share %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts [format "export: utilization %.1f %%" [plan_utilization]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "export: setup worst slack %.1f ps, total negative slack %.1f ps" $setup_wns $setup_tns]
puts [format "export: hold worst slack %.1f ps" $hold_wns]
