# Plan utilization

# Standard cells and taps over the core less its macros, in percent. Fill and
# decap cells are not counted, and padding is not area. A growth in database
# units gives the figure for a core that much wider and taller.
proc plan_utilization {{growth 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx] + $growth) * ([$core dy] + $growth)}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match "DECAP*" [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}
