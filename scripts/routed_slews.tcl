# Slews of the routed repeaters

# Every net that one LVT buffer of the reach table drives into one load is
# timed on the routed top's own extraction, and binned by its routed length.
set results $::env(CENSUS_RESULTS)
set out_dir $::env(CENSUS_DIR)
foreach path [list $results/6_final.odb $results/6_final.sdc $results/6_final.spef {*}$::env(CENSUS_LIBS)] {
  if {![file readable $path]} {
    puts "census: FAIL cannot read $path"
    exit 1
  }
}
foreach library $::env(CENSUS_LIBS) { read_liberty $library }
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the single-load nets of the buffers
set bins {}
set file [open $out_dir/routed_slews.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] != 1} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(BUFx2|BUFx4|BUFx6f)_ASAP7_75t_L$} $master -> buffer]} continue
  set load [lindex $loads 0]
  set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
  set length [expr {[[$net getWire] getLength] / double($dbu)}]
  puts $file "$buffer $length $slew"
  set bin [expr {int($length / 20) * 20}]
  dict lappend bins $buffer $bin $slew
}
close $file
if {[dict size $bins] == 0} {
  puts "census: FAIL no routed net of a single buffer in $results/6_final.odb"
  exit 1
}

# print the bins
puts "census: routed single-load nets of LVT buffers by length, slew at the load in ps"
puts [format "census:   %-7s %9s %6s %6s %6s" buffer "length" nets mean worst]
dict for {buffer pairs} $bins {
  set by_bin {}
  foreach {bin slew} $pairs { dict lappend by_bin $bin $slew }
  foreach bin [lsort -integer [dict keys $by_bin]] {
    set slews [dict get $by_bin $bin]
    puts [format "census:   %-7s %3d-%3d um %6d %6.1f %6.1f" $buffer $bin [expr {$bin + 20}] [llength $slews] \
      [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [lindex [lsort -real $slews] end]]
  }
}
