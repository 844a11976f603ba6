# Partition abstract for one corner

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output, which hides hold at
# the top.
set corner $::env(VIEW_CORNER)
set out $::env(EXPORT_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints without port drivers, against the built tree
# The top drives these pins with real cells, so a driver here would be
# counted twice in every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ifu_thread_$corner -cell_name ifu_thread $out/ifu_thread_$corner.lib
puts "abstract: $out/ifu_thread_$corner.lib"

# layout abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ifu_thread.lef
  puts "abstract: $out/ifu_thread.lef"
}
