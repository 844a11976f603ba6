# Power grid procedures

# Centres of the tracks of a layer that fall on a given slot of a group of
# "period" tracks, every "step" groups, within lo..hi (database units). Track 0
# of each group is the reserved one.
proc track_slots {layer_name period slot step lo hi} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set found {}
  set index 0
  foreach position $positions {
    if {$index % ($period * $step) == $slot && $position >= $lo && $position <= $hi} {
      lappend found $position
    }
    incr index
  }
  return $found
}

# The special wire of a supply net, made if the net has none.
proc supply_wire {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set wires [$net getSWires]
  if {[llength $wires] == 0} {
    return [odb::dbSWire_create $net ROUTED]
  }
  return [lindex $wires 0]
}

# Draw minimum-width horizontal straps on a reserved-track layer: VDD on the
# given slot of one group, VSS on the same slot of the next, repeating every
# "step" groups, from x1 to x2 in each row band of "bands" (lists of y1 y2 x1
# x2 in database units). Returns the number drawn.
proc draw_narrow_straps {layer_name period slot step bands} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach band $bands {
    lassign $band y1 y2 x1 x2
    foreach {net_name group} {VDD 0 VSS 1} {
      set wire [supply_wire $net_name]
      foreach y [track_slots $layer_name $period [expr {$slot + $group * $period}] $step [expr {$y1 + $half}] [expr {$y2 - $half}]] {
        odb::dbSBox_create $wire $layer $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        incr count
      }
    }
  }
  return $count
}

# Shapes of a supply net on one layer, as lists of x1 y1 x2 y2.
proc supply_shapes {net_name layer_name} {
  set shapes {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Join vertical straps on a lower layer to horizontal straps on an upper one
# of the same net with single-cut vias, as many across the lower strap as the
# cut pitch allows. Returns the number of vias.
proc join_crossings {lower_name upper_name via_name cut_pitch} {
  set via [[ord::get_db_tech] findVia $via_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round($cut_pitch * $dbu)}]
  set count 0
  foreach net_name {VDD VSS} {
    set wire [supply_wire $net_name]
    set uppers [supply_shapes $net_name $upper_name]
    foreach lower [supply_shapes $net_name $lower_name] {
      lassign $lower lx1 ly1 lx2 ly2
      set cuts [expr {max(1, ($lx2 - $lx1 - $pitch / 2) / $pitch + 1)}]
      set first [expr {($lx1 + $lx2) / 2 - ($cuts - 1) * $pitch / 2}]
      foreach upper $uppers {
        lassign $upper ux1 uy1 ux2 uy2
        set y [expr {($uy1 + $uy2) / 2}]
        if {$y < $ly1 || $y > $ly2 || $lx1 < $ux1 || $lx2 > $ux2} {
          continue
        }
        for {set cut 0} {$cut < $cuts} {incr cut} {
          odb::dbSBox_create $wire $via [expr {$first + $cut * $pitch}] $y STRIPE
          incr count
        }
      }
    }
  }
  return $count
}

# Make every shape of each supply net on a layer a pin of the block.
proc supply_pins {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net $net_name]
      $term setSigType [$net getSigType]
      $term setIoType INOUT
    }
    set pin [odb::dbBPin_create $term]
    foreach shape [supply_shapes $net_name $layer_name] {
      odb::dbBox_create $pin $layer {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
}

# Parts of box a (x1 y1 x2 y2) outside box b.
proc box_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set parts {}
  if {$by1 > $ay1} { lappend parts [list $ax1 $ay1 $ax2 $by1] }
  if {$by2 < $ay2} { lappend parts [list $ax1 $by2 $ax2 $ay2] }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$bx1 > $ax1} { lappend parts [list $ax1 $y1 $bx1 $y2] }
  if {$bx2 < $ax2} { lappend parts [list $bx2 $y1 $ax2 $y2] }
  return $parts
}

# Cut the supply wiring back to outside a box: wires are clipped and vias
# inside it removed. Returns the number of shapes removed or cut.
proc remove_supply_shapes_in {box} {
  lassign $box x1 y1 x2 y2
  set count 0
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape xMin] >= $x2 || [$shape xMax] <= $x1 || [$shape yMin] >= $y2 || [$shape yMax] <= $y1} {
          continue
        }
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
          set type [$shape getWireShapeType]
          foreach part [box_minus [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $box] {
            odb::dbSBox_create $wire $layer {*}$part $type
          }
        }
        odb::dbSBox_destroy $shape
        incr count
      }
    }
  }
  return $count
}

# Horizontal bands of the area (x1 y1 x2 y2) clear of the obstacles grown by
# keepout (um), as lists of y1 y2 x1 x2 for draw_narrow_straps.
proc clear_bands {area obstacles keepout} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grow [expr {round($keepout * $dbu)}]
  lassign $area ax1 ay1 ax2 ay2
  set boxes {}
  set cuts [list $ay1 $ay2]
  foreach obstacle $obstacles {
    set box [list [expr {[$obstacle xMin] - $grow}] [expr {[$obstacle yMin] - $grow}] \
      [expr {[$obstacle xMax] + $grow}] [expr {[$obstacle yMax] + $grow}]]
    lappend boxes $box
    foreach y [list [lindex $box 1] [lindex $box 3]] {
      if {$y > $ay1 && $y < $ay2} { lappend cuts $y }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set bands {}
  foreach y1 [lrange $cuts 0 end-1] y2 [lrange $cuts 1 end] {
    set spans [list [list $ax1 $ax2]]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$by1 >= $y2 || $by2 <= $y1} continue
      set next {}
      foreach span $spans {
        lassign $span sx1 sx2
        if {$bx1 > $sx1} { lappend next [list $sx1 [expr {min($sx2, $bx1)}]] }
        if {$bx2 < $sx2} { lappend next [list [expr {max($sx1, $bx2)}] $sx2] }
      }
      set spans [lmap span $next { if {[lindex $span 1] > [lindex $span 0]} { set span } else continue }]
    }
    foreach span $spans {
      lappend bands [list $y1 $y2 {*}$span]
    }
  }
  return $bands
}
