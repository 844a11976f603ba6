# Thread partition floorplan

source $::env(FLOW_SCRIPTS)/rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure standard cells and macros
# Flops are counted at the size of their scan twins, which replace them
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core
# Utilization counts standard cells over the core less its macros, so the
# macros are added back after dividing.
set utilization [expr {$::env(THREAD_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set aspect $::env(THREAD_ASPECT)
set margin $::env(THREAD_CORE_MARGIN)
set snap $::env(THREAD_SIZE_STEP)
set core_width [expr {sqrt($core_area / $aspect)}]
set die_width [expr {ceil(($core_width + 2 * $margin) / $snap) * $snap}]
set die_height [expr {ceil(($core_width * $aspect + 2 * $margin) / $snap) * $snap}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# place both cache SRAMs in the south-east corner
# Their pins are all on the left edge, so R0 turns them toward the logic. The
# lower edges sit on 2.16 um, where the M4 pins meet the tracks and the rows.
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set stack_y [expr {ceil($core_bottom / 2.16) * 2.16}]
foreach master_name {fakeram7_64x256 fakeram7_64x28} {
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      continue
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {floor(($core_right - $width) / 0.432) * 0.432}]
    place_macro -macro_name [$inst getName] -location [list $x $stack_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s (%s) at %.3f %.3f R0" [$inst getName] $master_name $x $stack_y]
    set stack_y [expr {ceil(($stack_y + $height + $::env(MACRO_STACK_GAP)) / 2.16) * 2.16}]
  }
}

# reserve every fifth M6 track for chip-level routing
set die [$block getDieArea]
reserve_tracks M6 5 [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

# place pins
source $::env(FLOW_SCRIPTS)/thread_pins.tcl
