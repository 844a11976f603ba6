# Bad layouts for the layout checks

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# read the good layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set edit $::env(CASE_EDIT)

switch $edit {

  reserved-strap {
    # lay a supply strap on a reserved track near the middle of the die
    set layer [$tech findLayer $::env(CASE_LAYER)]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set period $::env(CASE_PERIOD)
    set index [expr {([llength $positions] / 2 / $period) * $period}]
    set position [lindex $positions $index]
    set half [expr {[$layer getWidth] / 2}]
    set length 5000
    if {$horizontal} {
      set x1 [expr {([$die xMin] + [$die xMax]) / 2 - $length / 2}]
      set box [list $x1 [expr {$position - $half}] [expr {$x1 + $length}] [expr {$position + $half}]]
    } else {
      set y1 [expr {([$die yMin] + [$die yMax]) / 2 - $length / 2}]
      set box [list [expr {$position - $half}] $y1 [expr {$position + $half}] [expr {$y1 + $length}]]
    }
    set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $wire $layer {*}$box STRIPE
    puts "case: VDD strap on [$layer getName] track $index at [um $position] um"
  }

  padding {
    # push the first scan flop with room on its right against its neighbour
    set rows [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set moved ""
    foreach y [lsort -integer [dict keys $rows]] {
      set cells [lsort -integer -index 0 [dict get $rows $y]]
      for {set index 0} {$index < [llength $cells] - 1} {incr index} {
        lassign [lindex $cells $index] x1 x2 inst
        set right [lindex $cells [expr {$index + 1}] 0]
        if {[string match SDFH* [[$inst getMaster] getName]] && $right > $x2} {
          set moved $inst
          break
        }
      }
      if {$moved ne ""} break
    }
    if {$moved eq ""} {
      puts "case: FAIL no scan flop with room on its right"
      exit 1
    }
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x + $right - $x2}] $y
    puts "case: [$moved getName] moved [um [expr {$right - $x2}]] um east against its neighbour"
  }

  clock-layer - clock-gate-trunk {
    # find a clock net above the last buffer level
    # The first case takes one whose loads are all buffers, the second one
    # that also clocks a clock gate.
    set queue [list [[$block findBTerm $::env(CASE_CLOCK_PORT)] getNet]]
    set trunk ""
    while {[llength $queue] > 0 && $trunk eq ""} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set buffers 0
      set gates 0
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          incr buffers
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        } elseif {[string match "ICG*" $master]} {
          incr gates
        } else {
          incr others
        }
      }
      if {$::env(CASE_EDIT) eq "clock-layer" && $buffers > 0 && $gates + $others == 0} { set trunk $net }
      if {$::env(CASE_EDIT) eq "clock-gate-trunk" && $buffers > 0 && $gates > 0} { set trunk $net }
    }
    if {$trunk eq ""} {
      puts "case: FAIL no clock net of the kind wanted above the last buffer level"
      exit 1
    }

    # draw a wire of it on a lower layer in the die corner farthest from its pins
    set layer [$tech findLayer $::env(CASE_LAYER)]
    set pins [concat [lmap iterm [$trunk getITerms] {$iterm getBBox}] [lmap term [$trunk getBTerms] {$term getBBox}]]
    set best -1
    foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
      [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]] {
      lassign $corner cx cy
      set nearest inf
      foreach pin $pins {
        set distance [expr {hypot([$pin xCenter] - $cx, [$pin yCenter] - $cy)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $best} {
        set best $nearest
        set far $corner
      }
    }
    lassign $far cx cy
    set x1 [expr {$cx == [$die xMin] ? $cx + 3000 : $cx - 5000}]
    set y1 [expr {$cy == [$die yMin] ? $cy + 3000 : $cy - 5000}]
    set width [$layer getWidth]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set box [list $x1 $y1 [expr {$x1 + 2000}] [expr {$y1 + $width}]]
    } else {
      set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + 2000}]]
    }
    set wire [odb::dbSWire_create $trunk ROUTED]
    odb::dbSBox_create $wire $layer {*}$box NONE
    puts "case: [$trunk getName] drawn on [$layer getName] at [um $x1] [um $y1] um, [um $best] um from its nearest pin"
  }

  notch-gap {
    # pull the notch's obstructions back from its inner edges
    set notch ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$notch eq "" || double([$box dx]) * [$box dy] > double([$notch dx]) * [$notch dy]} {
        set notch $box
      }
    }
    if {$notch eq ""} {
      puts "case: FAIL no notch blockage"
      exit 1
    }
    set gap [expr {round($::env(CASE_GAP) * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] != [$notch xMin] || [$box yMax] != [$notch yMax]} continue
      set layer [$box getTechLayer]
      set x2 [expr {min([$box xMax], [$notch xMax] - $gap)}]
      set y1 [expr {max([$box yMin], [$notch yMin] + $gap)}]
      odb::dbObstruction_destroy $obstruction
      odb::dbObstruction_create $block $layer [$notch xMin] $y1 $x2 [$notch yMax]
      incr moved
    }
    puts "case: $moved notch obstructions pulled back $::env(CASE_GAP) um from the inner edges"
  }

  default {
    puts "case: FAIL unknown edit $edit"
    exit 1
  }
}

write_def $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"
