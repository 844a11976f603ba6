# Hand-off timing view of a routed level, one corner

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output, which hides hold
# outside the level.
set level $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

proc fail {text} {
  puts "handoff: FAIL $::level $::corner: $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

# read the routed level with the views of its blocks
read_db [need_file $::env(RESULTS_DIR)/6_final.odb]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty [need_file $lib]
}
set spef [need_file $::env(HANDOFF_SPEF)]
read_spef $spef
puts "handoff: $corner corner with $spef"

# check that the parasitics fit the layout
# A driver without a load, such as an unused adder carry, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set drivers 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr listed $count
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr drivers
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    fail "the loaded net of $name has no parasitics"
  }
}
if {$drivers != $listed} {
  fail "read $drivers of the $listed drivers that the annotation report lists"
}

# constraints without port drivers, against the built tree
# The chip drives these pins with its own cells, so a driver here would be
# counted twice in every arc. scan_en is left free, as in the partition's
# views, so that the model keeps its arcs for shift.
set handle [open [need_file $::env(SDC_FILE)]]
set text [read $handle]
close $handle
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set handle [file tempfile stripped .sdc]
puts $handle [join $kept \n]
close $handle
set ::env(FLOW_SCAN_FREE) 1
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $stripped
file delete $stripped
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "handoff: wrote $out/${level}_$corner.lib"
exit 0
