# Spare cells for metal-only changes
#
# Each group of SPARE_GROUPS (name:x,y or name:x,y:clock, in um) gets the
# cells of SPARE_MIX (master:count) beside its point, and one SPARE_TIE cell
# whose output holds every spare input low. Spare flops take their clock from
# the group's clock port (default SPARE_CLOCK) and join the scan chains, which
# are stitched after this script. No spare output is connected.
#
# Names: spare_<group>_<kind>_<n> for the cells, where kind is the master's
# name before its drive strength, in lower case; spare_<group>_tie for the
# holding tie cell and spare_<group>_lo for its net.
#
# Every spare but the flops is marked dont_touch, and so is each tie net, so
# that repair, buffering and resizing leave them. The flops stay free, since
# the tree builder must connect their clock pins. Each spare goes on a free
# legal site and is fixed there (FIRM) at once, so that the later global and
# detailed placement move the other cells round it and not the spare.

source $::env(FLOW_SCRIPTS)/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_kind {master} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> kind]} {
    utl::error FLW 920 "spare master $master has no drive strength in its name"
  }
  return [string tolower $kind]
}

# the row nearest to a point, and the site grid on it
proc spare_row {block y} {
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set distance [expr {abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# the boxes that a spare must not overlap: fixed cells such as taps and
# macros, and hard placement blockages
proc spare_keepouts {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

proc spare_clock_net {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 921 "no clock port $port for the spare flops"
  }
  return [$term getNet]
}

set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 922 "no tie master $::env(SPARE_TIE)"
}
set default_clock [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "clk"}]

set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 923 "no spare master $name"
  }
  lappend mix $master $count
}

set keepouts [spare_keepouts $block]
set total 0
foreach group $::env(SPARE_GROUPS) {
  lassign [split $group :] gname point clock
  lassign [split $point ,] gx gy
  if {$clock eq ""} { set clock $default_clock }
  set clock_net [spare_clock_net $block $clock]
  set x [expr {round($gx * $dbu)}]
  set y [expr {round($gy * $dbu)}]

  # the holding tie and its net
  set tie [odb::dbInst_create $block $tie_master "spare_${gname}_tie"]
  set lo [odb::dbNet_create $block "spare_${gname}_lo"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $lo }
  }
  set cells [list $tie]

  # the spares, their inputs on the tie
  foreach {master count} $mix {
    set kind [spare_kind [$master getName]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "spare_${gname}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match "SDF*" [$master getName]]} {
          # SI and SE are the scan stitcher's
          if {$pin eq "CLK"} { $iterm connect $clock_net }
          if {$pin eq "D"} { $iterm connect $lo }
        } else {
          $iterm connect $lo
        }
      }
      lappend cells $inst
    }
  }

  # two rows at the point, cells side by side, widest first
  set row [spare_row $block $y]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [$row getOrigin] row_x row_y
  set cells [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  # each line fills from its own cursor on the site grid, and a site taken
  # by a fixed cell or a blockage is stepped over; a wide master keeps a free
  # site on each side, as the placement padding of the rules asks
  set start [expr {$x - $width / 4}]
  set start [expr {$row_x + (($start - $row_x) / $site_width) * $site_width}]
  set cursors [list $start $start]
  set filled [list 0 0]
  foreach inst $cells {
    set line [expr {[lindex $filled 0] <= [lindex $filled 1] ? 0 : 1}]
    set cell_width [[$inst getMaster] getWidth]
    set pad [expr {[is_wide_master [$inst getMaster]] ? $site_width : 0}]
    set cx [expr {[lindex $cursors $line] + $pad}]
    set cy [expr {$row_y + $line * $row_height}]
    set steps 0
    while {[spare_overlaps $keepouts [expr {$cx - $pad}] $cy [expr {$cx + $cell_width + $pad}] [expr {$cy + $row_height}]]} {
      incr cx $site_width
      if {[incr steps] > 1000} {
        utl::error FLW 924 "no free site for [$inst getName] near group $gname"
      }
    }
    # the orientation first, since setting it moves the cell's box about its
    # origin, and setLocation then puts the box's lower left on the site
    $inst setOrient [expr {$line == 0 ? [$row getOrient] : ([$row getOrient] eq "R0" ? "MX" : "R0")}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    lset cursors $line [expr {$cx + $cell_width + $pad}]
    lset filled $line [expr {[lindex $filled $line] + $cell_width}]
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $lo setDoNotTouch 1
  incr total [llength $cells]
  puts [format "spare: group %s at %.2f, %.2f um on %s, %d cells" $gname $gx $gy $clock [llength $cells]]
}
puts "spare: $total spare cells in [llength $::env(SPARE_GROUPS)] groups"
