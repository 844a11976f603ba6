# Manufacturability rules

# Pad every cell with five or more signal pins by one site on each side. The
# masters are counted from the libraries loaded now, so a new cell type is
# caught without a list.
# A master with five or more signal pins gets one free site on each side.
proc is_wide_master {master} {
  if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
    return 0
  }
  set signal_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins >= 5}]
}

proc pad_wide_cells {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[is_wide_master $master]} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  puts "rules: padding one site each side of [llength $padded] masters with five or more signal pins"
  return $padded
}

# Keep every Nth track of a layer empty inside each box, as a routing
# obstruction of minimum width centred on the track.
proc reserve_tracks {layer_name period boxes} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set index 0
  foreach position $positions {
    if {$index % $period == 0} {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$layer getDirection] eq "HORIZONTAL"} {
          if {$position - $half >= $y1 && $position + $half <= $y2} {
            odb::dbObstruction_create $block $layer $x1 [expr {$position - $half}] $x2 [expr {$position + $half}]
            incr count
          }
        } else {
          if {$position - $half >= $x1 && $position + $half <= $x2} {
            odb::dbObstruction_create $block $layer [expr {$position - $half}] $y1 [expr {$position + $half}] $y2
            incr count
          }
        }
      }
    }
    incr index
  }
  puts "rules: reserved every ${period}th $layer_name track, $count obstructions"
  return $count
}
