# Floorplan check of a placed level

source [file join [file dirname [info script]] utilization.tcl]

set failures 0
proc fail {text} {
  global failures
  puts "floorplan FAIL: $text"
  incr failures
}
proc pass {text} {
  puts "floorplan: $text"
}

# The design is read from a DEF when one is named, else from the flow's
# placed database.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  puts "floorplan: reading $::env(CHECK_DEF)"
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Side of the die on which a port's pin lies: north, south, east, west or
# inner, with the pin's layer.
proc pin_side {term} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} { return [list north $layer $box] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer $box] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer $box] }
      if {[$box xMin] == [$die xMin]} { return [list west $layer $box] }
      return [list inner $layer $box]
    }
  }
  return [list none none none]
}

# Hold the ports that match any of the patterns to one side.
proc check_side {patterns side} {
  set count 0
  set wrong 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    incr count
    set found [lindex [pin_side $term] 0]
    if {$found ne $side} {
      incr wrong
      if {$wrong <= 5} { fail "pin $name is on the $found side, not $side" }
    }
  }
  pass "$count pins checked for the $side side, $wrong elsewhere"
  return $count
}

# Layers of the signal pins must lie within the level's routing layers.
proc check_pin_layers {highest} {
  set top_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
  set wrong 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set layer [lindex [pin_side $term] 1]
    if {$layer eq "none" || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      incr wrong
      if {$wrong <= 5} { fail "pin [$term getName] is on $layer, above $highest or missing" }
    }
  }
  pass "signal pins on $highest or below: [expr {$wrong == 0 ? "yes" : "no"}]"
}

# The flow's highest signal layer and the layers of clock nets above the
# last buffer level.
proc check_layers {highest clock_trunk} {
  if {$::env(MAX_ROUTING_LAYER) ne $highest} {
    fail "signals route up to $::env(MAX_ROUTING_LAYER), not $highest"
  }
  if {$::env(CLOCK_TRUNK_LAYERS) ne $clock_trunk} {
    fail "clock trunks route on $::env(CLOCK_TRUNK_LAYERS), not $clock_trunk"
  }
  pass "signals up to $::env(MAX_ROUTING_LAYER), clock trunks on $::env(CLOCK_TRUNK_LAYERS)"
}

# Count the obstructions that reserve every Nth track of a layer, and the
# supply shapes that sit on a reserved track.
proc check_reserved {layer_name period} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  set index 0
  foreach position $positions {
    if {$index % $period == 0} { lappend reserved $position }
    incr index
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set thin [expr {$horizontal ? [$box dy] : [$box dx]}]
    if {$thin == [$layer getWidth] && $centre in $reserved} { incr covered }
  }
  if {$covered == 0} {
    fail "no reserved $layer_name tracks"
  }
  set half [expr {[$layer getWidth] / 2}]
  set on_reserved 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set shapes [lmap shape [$box getViaBoxes] {
            if {[[$shape getTechLayer] getName] ne $layer_name} continue
            list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }]
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          continue
        }
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          set lo [expr {$horizontal ? $y1 : $x1}]
          set hi [expr {$horizontal ? $y2 : $x2}]
          foreach position $reserved {
            if {$lo < $position + $half && $hi > $position - $half} { incr on_reserved }
          }
        }
      }
    }
  }
  if {$on_reserved > 0} {
    fail "$on_reserved supply shapes on reserved $layer_name tracks"
  }
  pass "every ${period}th $layer_name track reserved: $covered obstructions, $on_reserved supply shapes or vias on them"
}

# Standard cells inside a box grown by a keep-out, in um.
proc cells_in {box grow_x grow_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {[$box xMin] - round($grow_x * $dbu)}]
  set y1 [expr {[$box yMin] - round($grow_y * $dbu)}]
  set x2 [expr {[$box xMax] + round($grow_x * $dbu)}]
  set y2 [expr {[$box yMax] + round($grow_y * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match "TAPCELL*" [$master getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Padding: no cell with five or more signal pins may touch a neighbour.
proc check_padding {} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set wide 0
  set touching 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] x1 x2 inst
      set pins 0
      foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK}} { incr pins }
      }
      if {$pins < 5} continue
      incr wide
      set left [lindex $cells [expr {$index - 1}]]
      set right [lindex $cells [expr {$index + 1}]]
      if {($index > 0 && [lindex $left 1] > $x1 - $site) || ($right ne "" && [lindex $right 0] < $x2 + $site)} {
        incr touching
        if {$touching <= 5} { fail "[$inst getName] has less than one site of padding" }
      }
    }
  }
  pass "$wide cells with five or more signal pins, $touching without padding"
}

# Clock port behind a net, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set terms [$net getBTerms]
    if {[llength $terms] > 0} {
      return [[lindex $terms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($pin eq "CLK" || $input eq "")} {
        set input $iterm
      }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The next link of a chain from a net: the scan input of a scan flop, or an
# output port, found through buffers and inverters.
proc next_link {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach term [$net getBTerms] {
        if {[string match "scan_out*" [$term getName]]} { return [list port [$term getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match "SDF*" [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
          continue
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return [list none ""]
}

# Scan chains: trace each scan input to its output through scan flops of one
# clock, at most "most" flops long, and count every scan flop once.
# chains is a list of clock:index,index,...
proc check_scan {expected chains most} {
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {[llength $flops] == 0} {
    if {$expected} {
      fail "scan expected, but the design has no scan flops"
    } else {
      pass "scan chains not checked: no scan yet"
    }
    return
  }
  set longest 0
  set traced 0
  set count 0
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach entry $chains {
    lassign [split $entry :] clock indices
    foreach chain [split $indices ,] {
      incr count
      set term [$block findBTerm "scan_in\[$chain\]"]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
      }
      set link [next_link [$term getNet]]
      set length 0
      set clocks {}
      while {[lindex $link 0] eq "flop" && $length <= $most} {
        set inst [lindex $link 1]
        incr length
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port ni $clocks} { lappend clocks $port }
        set link [next_link [[$inst findITerm QN] getNet]]
      }
      if {[lindex $link 0] ne "port" || [lindex $link 1] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [lindex $link 1], not scan_out\[$chain\], after $length flops"
      }
      if {$clocks ne [list $clock]} {
        fail "chain $chain is clocked by [join $clocks {, }], not $clock alone"
      }
      if {$length > $most} {
        fail "chain $chain has more than $most flops"
      }
      set longest [expr {max($longest, $length)}]
      incr traced $length
    }
  }
  if {$traced != [llength $flops]} {
    fail "chains hold $traced flops of [llength $flops] scan flops"
  }
  set unenabled 0
  foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [clock_port $net] ne "scan_en"} { incr unenabled }
  }
  if {$unenabled > 0} {
    fail "$unenabled scan flops not enabled from scan_en"
  }
  pass "$count chains traced, longest $longest flops, $traced of [llength $flops] scan flops, one clock each"
}

if {$level eq "ifu_thread"} {

  # utilization by the plan's definition
  # The outline is the size step nearest to the target, so the utilization
  # may stand off the target by half the change that one step makes towards
  # it, with the core grown or shrunk by a step on both sides.
  set utilization [plan_utilization]
  set target $::env(THREAD_UTILIZATION)
  set step [expr {round($::env(THREAD_SIZE_STEP) * $dbu)}]
  set direction [expr {$utilization > $target ? 1 : -1}]
  set neighbour [plan_utilization [expr {$direction * $step}]]
  set tolerance [expr {abs($utilization - $neighbour) / 2.0}]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.2f %% is %.2f points off the %s %% target, more than half a size step (%.2f points)" \
      $utilization [expr {abs($utilization - $target)}] $target $tolerance]
  } else {
    pass [format "utilization %.2f %% (target %s %%, within %.2f points, half the step to %.2f %%; cells and taps over the core less its macros)" \
      $utilization $target $tolerance $neighbour]
  }

  # SRAMs at the south-east corner, in R0, stacked
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] { if {![string match fakeram7_* [[$inst getMaster] getName]]} continue; set inst }]]
  if {[llength $srams] != 2} {
    fail "[llength $srams] SRAMs, not 2"
  }
  set below ""
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is in [$inst getOrient], not R0 with its pins to the west"
    }
    if {[$core xMax] - [$box xMax] > 1000} {
      fail [format "[$inst getName] stands %.2f um off the east edge of the core" [um [expr {[$core xMax] - [$box xMax]}]]]
    }
    if {$below eq "" && [$box yMin] - [$core yMin] > 3000} {
      fail "[$inst getName] does not stand on the south edge of the core"
    }
    if {$below ne "" && [$box yMin] - [[$below getBBox] yMax] > 3000} {
      fail "[$inst getName] does not stand on [$below getName]"
    }
    set intruders [cells_in $box $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    if {[llength $intruders] > 0} {
      fail "[llength $intruders] cells inside the keep-out of [$inst getName], such as [lindex $intruders 0]"
    }
    set below $inst
  }
  pass "[llength $srams] SRAMs checked for corner, orientation and keep-out"

  # pin sides
  check_side {clk rst_n scan_en scan_in* cfg_* fr_* lb_*} north
  check_side {pk_* rd_* iss_acc init_busy scan_out*} south
  set sideways 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[lindex [pin_side $term] 0] ni {north south}} {
      incr sideways
      if {$sideways <= 5} { fail "pin [$term getName] is not on the north or south edge" }
    }
  }
  check_pin_layers $::env(MAX_ROUTING_LAYER)

  # routing layers of the flow
  check_layers M6 M5-M6

  # manufacturability rules
  check_reserved M6 5
  check_padding
  check_scan $::env(SCAN_EXPECTED) $::env(SCAN_CHAINS) 800

} elseif {$level eq "ifu_top"} {

  # the notch, top-left, with no rows, cells or routing
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$notch eq "" || double([$box dx]) * [$box dy] > double([$notch dx]) * [$notch dy]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    fail "no notch blockage"
  }
  set notch_width [expr {100.0 * [$notch dx] / [$die dx]}]
  set notch_height [expr {100.0 * [$notch dy] / [$die dy]}]
  if {[$notch xMin] != [$die xMin] || [$notch yMax] != [$die yMax]} {
    fail "the notch is not at the top-left corner"
  }
  if {abs($notch_width - 40.0) > 1.0 || abs($notch_height - 45.0) > 1.0} {
    fail [format "notch is %.1f %% x %.1f %%, not 40 %% x 45 %%" $notch_width $notch_height]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$notch xMax] && [$box yMax] > [$notch yMin]} {
      fail "row [$row getName] reaches into the notch"
      break
    }
  }
  set intruders [cells_in $notch 0 0]
  if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells in the notch"
  }
  # Each layer is closed flush with the notch's inner edges, except the
  # layers of the line and fetch pins, which stand back from their edge.
  set blocked {}
  set gap [expr {round($::env(NOTCH_OBSTRUCTION_GAP) * $dbu)}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set gap_x [expr {$layer eq $::env(NOTCH_LINE_PIN_LAYER) ? $gap : 0}]
    set gap_y [expr {$layer eq $::env(NOTCH_FETCH_PIN_LAYER) ? $gap : 0}]
    if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] + $gap_y && [$box xMax] == [$notch xMax] - $gap_x && [$box yMax] == [$notch yMax]} {
      lappend blocked $layer
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { fail "the notch is open on $layer" }
  }

  # the outline at RTL freeze
  lassign $::env(FROZEN_OUTLINE) frozen_width frozen_height
  if {abs([um [$die dx]] - $frozen_width) > 0.001 || abs([um [$die dy]] - $frozen_height) > 0.001} {
    fail [format "die %.2f x %.2f um, not the frozen outline %.2f x %.2f um" \
      [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
  }
  pass [format "die %.2f x %.2f um, notch %.1f %% x %.1f %%, blocked on [llength $blocked] layers" \
    [um [$die dx]] [um [$die dy]] $notch_width $notch_height]

  # partitions: P0 to P2 in a row, P3 above P2 on the notch line
  set partitions {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_thread$index]
    if {$inst eq "NULL"} {
      fail "u_thread$index is missing"
      continue
    }
    lappend partitions $inst
    if {[$inst getOrient] ne "R0"} {
      fail "u_thread$index is in [$inst getOrient], not R0"
    }
    lassign [$inst getLocation] x y
    if {$x % 1280 != 0 || $y % 1280 != 0} {
      fail "u_thread$index is not on the 1.28 um strap pitch"
    }
  }
  if {[llength $partitions] == 4} {
    lassign [lmap inst $partitions {$inst getBBox}] p0 p1 p2 p3
    if {[$p0 yMin] != [$p1 yMin] || [$p1 yMin] != [$p2 yMin]} {
      fail "P0 to P2 do not stand in one row"
    }
    if {[$p3 xMin] != [$p2 xMin] || [$p3 yMin] != [$notch yMin]} {
      fail "P3 does not stand above P2 on the notch line"
    }
    set channels [list [expr {[$p1 xMin] - [$p0 xMax]}] [expr {[$p2 xMin] - [$p1 xMax]}] [expr {[$p3 yMin] - [$p2 yMax]}]]
    foreach channel $channels {
      if {$channel > 12000 || $channel < 0} {
        fail [format "a channel is %.2f um, more than 12 um" [um $channel]]
      }
    }
    pass [format "partitions placed, channels %.2f %.2f %.2f um" {*}[lmap channel $channels {um $channel}]]
  }

  # line buffer SRAMs in a column against the notch's vertical edge
  set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue; set inst }]
  if {[llength $srams] != 4} {
    fail "[llength $srams] line buffer SRAMs, not 4"
  }
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] - [$notch xMax] > round(($::env(SRAM_GAP) + 1.0) * $dbu) || [$box xMin] < [$notch xMax]} {
      fail "[$inst getName] does not stand against the notch's vertical edge"
    }
    if {[$box yMin] < [$notch yMin]} {
      fail "[$inst getName] reaches below the notch line"
    }
    if {[$inst getOrient] ne [[lindex $srams 0] getOrient]} {
      fail "[$inst getName] is turned unlike the others"
    }
    set intruders [cells_in $box $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    if {[llength $intruders] > 0} {
      fail "[llength $intruders] cells inside the keep-out of [$inst getName]"
    }
  }
  pass "[llength $srams] line buffer SRAMs checked"

  # pin sides
  set inner_vertical 0
  set inner_horizontal 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    lassign [pin_side $term] side layer box
    if {[string match line_* $name]} {
      if {$side ne "inner" || [$box xMin] != [$notch xMax] || [$box yMin] < [$notch yMin]} {
        fail "pin $name is not on the notch's vertical edge"
      } else {
        incr inner_vertical
      }
    }
    if {[string match fetch_* $name]} {
      if {$side ne "inner" || [$box yMax] != [$notch yMin] || [$box xMax] > [$notch xMax]} {
        fail "pin $name is not on the notch's horizontal edge"
      } else {
        incr inner_horizontal
      }
    }
  }
  pass "$inner_vertical line return pins on the notch's vertical edge, $inner_horizontal fetch pins on its horizontal edge"
  check_side {issue_* redirect_*} south
  check_side {h* scan_* clk rst_n test_mode} east
  check_pin_layers $::env(MAX_ROUTING_LAYER)

  # routing layers of the flow
  check_layers M7 M6-M7

  # manufacturability rules
  check_reserved M7 4
  check_padding
  check_scan $::env(SCAN_EXPECTED) $::env(SCAN_CHAINS) 800

} else {
  fail "unknown level $level"
}

if {$failures > 0} {
  puts "floorplan: $failures failures"
  exit 1
}
puts "floorplan: all checks passed"
