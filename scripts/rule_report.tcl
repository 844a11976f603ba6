# Manufacturability rule report of a routed level

set failures 0
proc fail {text} {
  global failures
  puts "rules FAIL: $text"
  incr failures
}

# The design is read from a DEF when one is named, else from the flow's
# final database.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  puts "rules: reading $::env(CHECK_DEF)"
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  puts "rules: reading $::env(RESULTS_DIR)/6_final.odb"
}
set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {$level eq "ifu_thread"} {
  set clock_layers {M5 M6}
  set reserved_layer M6
  set reserved_period 5
} else {
  set clock_layers {M6 M7}
  set reserved_layer M7
  set reserved_period 4
}
set report_file $::env(REPORTS_DIR)/rule_report.txt
set report [open $report_file w]
puts $report "Manufacturability rule exceptions of $level"

# Every wire and via shape of a net, as lists of layer x1 y1 x2 y2 via,
# where via is the via's name or empty for a wire.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL"} continue
          lappend shapes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] [$via getName]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach part [$box getViaBoxes] {
          lappend shapes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax] [$via getName]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
  return $shapes
}

# rule 1: clock nets above the last buffer level
# The clock network is walked from each clock port through buffers,
# inverters and clock gates. A net of it that drives a clock buffer or
# inverter is above the last buffer level, also where it clocks a clock gate,
# register or macro as well, and its wires must lie on the allowed layers. Short wires that
# join a pin to the via stack above it are counted apart: a wire on another
# layer is an exception unless it lies within the access allowance of one of
# the net's pins.
set access_allowance [expr {round($::env(RULE_ACCESS_UM) * $dbu)}]
set clock_nets {}
set mixed_nets 0
set seen [dict create]
foreach port $::env(RULE_CLOCK_PORTS) {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set buffers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      } elseif {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
    if {$buffers > 0} { lappend clock_nets $net }
    if {$buffers > 0 && $buffers < $loads} { incr mixed_nets }
  }
}
set clock_exceptions 0
set access_wires 0
foreach net $clock_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access_allowance}] [expr {[$box yMin] - $access_allowance}] \
      [expr {[$box xMax] + $access_allowance}] [expr {[$box yMax] + $access_allowance}]]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $access_allowance}] [expr {[$box yMin] - $access_allowance}] \
      [expr {[$box xMax] + $access_allowance}] [expr {[$box yMax] + $access_allowance}]]
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 via
    if {$via ne "" || $layer in $clock_layers} continue
    if {[[$tech findLayer $layer] getType] ne "ROUTING"} continue
    set near 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set near 1 }
    }
    if {$near} {
      incr access_wires
      continue
    }
    incr clock_exceptions
    puts $report [format "clock_layer %s %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}
puts [format "rules: clock nets above the last buffer level: %d nets (%d with other loads too), %d exceptions off %s, %d pin access wires within %.2f um of a pin" \
  [llength $clock_nets] $mixed_nets $clock_exceptions [join $clock_layers /] $access_wires $::env(RULE_ACCESS_UM)]
if {[llength $clock_nets] == 0} {
  fail "no clock net above a buffer level found"
}
if {$clock_exceptions > 0} {
  fail "$clock_exceptions clock wires off [join $clock_layers /]"
}

# rule 2: one free site each side of cells with five or more signal pins
# Filler and decap cells stand in free sites, so they count as free.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set wide 0
set padding_exceptions 0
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
      incr padding_exceptions
      puts $report [format "padding %s %.3f %.3f" [$inst getName] [expr {$x1 / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
puts "rules: cells with five or more signal pins: $wide cells, $padding_exceptions without a free site on each side"
if {$padding_exceptions > 0} {
  fail "$padding_exceptions cells without padding"
}

# rule 3: reserved tracks
# Every wire and via shape on the layer, of signal and supply nets alike, is
# held against the centre lines of the reserved tracks over the whole die.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set reserved {}
set index 0
foreach position $positions {
  if {$index % $reserved_period == 0} { lappend reserved $position }
  incr index
}
set half [expr {[$layer getWidth] / 2}]
set track_exceptions 0
set checked 0
foreach net [$block getNets] {
  foreach shape [net_shapes $net] {
    lassign $shape name x1 y1 x2 y2 via
    if {$name ne $reserved_layer} continue
    incr checked
    set lo [expr {$horizontal ? $y1 : $x1}]
    set hi [expr {$horizontal ? $y2 : $x2}]
    foreach position $reserved {
      if {$lo < $position + $half && $hi > $position - $half} {
        incr track_exceptions
        puts $report [format "reserved_track %s %s %s %.3f %.3f %.3f %.3f" [$net getName] $reserved_layer \
          [expr {$via eq "" ? "wire" : $via}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
          [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        break
      }
    }
  }
}
puts "rules: every ${reserved_period}th $reserved_layer track reserved: [llength $reserved] tracks, $checked shapes on $reserved_layer, $track_exceptions on a reserved track"
if {$track_exceptions > 0} {
  fail "$track_exceptions wires or vias on reserved $reserved_layer tracks"
}

close $report
puts "rules: exceptions listed in $report_file"
if {$failures > 0} {
  puts "rules: $failures rules with exceptions"
  exit 1
}
puts "rules: zero exceptions to every rule"
