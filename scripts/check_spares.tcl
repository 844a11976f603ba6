# Spare cell check of a routed level

set failures 0
set shown {}
set problems {}
proc fail {step text {spare ""}} {
  global failures shown problems
  incr failures
  dict incr shown $step
  if {$spare ne ""} { dict incr problems $spare }
  if {[dict get $shown $step] <= 10} { puts "spares FAIL: $text" }
}

# print how many failures of a step were left out
proc close_step {step} {
  global shown
  if {[dict exists $shown $step] && [dict get $shown $step] > 10} {
    puts "spares FAIL: [expr {[dict get $shown $step] - 10}] more $step failures not listed"
  }
}

proc give_up {text} {
  puts "spares FAIL: $text"
  exit 1
}

proc count_of {count word} {
  return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_flop {inst} {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

# say that a spare pin found off its release 1.2 connection is not listed
proc unlisted {name pin} {
  if {$::list_name eq ""} { return "" }
  if {[dict exists $::used $name]} { return ", but $name/$pin is not in the change list" }
  return ", but $name is not in the change list"
}

# read the groups and the mix
foreach name {SPARE_GROUPS SPARE_MIX SPARE_TIE SPARE_DISTANCE SPARE_SPREAD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
foreach name {SPARE_DISTANCE SPARE_SPREAD} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    give_up "$name is \"$::env($name)\", not a distance in um"
  }
}
set distance_limit [expr {double($::env(SPARE_DISTANCE))}]
set spread_limit [expr {double($::env(SPARE_SPREAD))}]
set default_clock [expr {[info exists ::env(SPARE_CLOCK)] && $::env(SPARE_CLOCK) ne "" ? $::env(SPARE_CLOCK) : "clk"}]

set groups {}
foreach entry $::env(SPARE_GROUPS) {
  if {![regexp {^(\w+):(-?[0-9.]+),(-?[0-9.]+)(?::(\w+))?$} $entry -> group x y clock]
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    give_up "SPARE_GROUPS entry \"$entry\" is not name:x,y or name:x,y:clock"
  }
  if {[dict exists $groups $group]} { give_up "group $group is listed twice" }
  if {$clock eq ""} { set clock $default_clock }
  dict set groups $group [list [expr {double($x)}] [expr {double($y)}] $clock]
}

set kinds {}
foreach entry $::env(SPARE_MIX) {
  if {![regexp {^(\S+):([0-9]+)$} $entry -> master count]} {
    give_up "SPARE_MIX entry \"$entry\" is not master:count"
  }
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> kind]} {
    give_up "spare master $master has no drive strength in its name"
  }
  set kind [string tolower $kind]
  if {[dict exists $kinds $kind] || $kind eq "tie"} { give_up "two spare masters of kind $kind" }
  dict set kinds $kind [list $master $count]
}
dict set kinds tie [list $::env(SPARE_TIE) 1]

# name every planned cell
set planned {}
foreach group [dict keys $groups] {
  dict for {kind entry} $kinds {
    lassign $entry master count
    if {$kind eq "tie"} {
      dict set planned spare_${group}_tie [list $group $kind $master]
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      dict set planned spare_${group}_${kind}_$index [list $group $kind $master]
    }
  }
}
puts "spares: [dict size $groups] groups of [expr {[dict size $planned] / [dict size $groups]}] cells with the tie,\
  each cell within $spread_limit um of its group's point, every point of the rows within $distance_limit um of a group"

# read the routed level, or the database named by CHECK_ODB
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $::env(RESULTS_DIR)/6_final.odb
}
if {![file readable $odb]} {
  give_up "no database $odb"
}
puts "spares: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sort the spare instances by group and kind
set found {}
set table {}
set extra 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "spare_*" $name]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $planned $name]} {
    fail count "$name ($master) is not a planned spare"
    incr extra
    continue
  }
  lassign [dict get $planned $name] group kind planned_master
  if {$master ne $planned_master} {
    fail count "$name is resized to $master from the planned $planned_master" $name
  }
  dict set found $name $inst
  dict incr table [list $group $kind $master]
}
dict for {name entry} $planned {
  if {![dict exists $found $name]} { fail count "$name ([lindex $entry 2]) is missing" }
}
close_step count

# print the count by group and kind
puts [format "spares: %-10s %-6s %-22s %5s %5s" group kind master count plan]
set totals {}
foreach group [dict keys $groups] {
  dict for {kind entry} $kinds {
    lassign $entry planned_master plan
    set rows [dict create $planned_master 0]
    dict for {key count} $table {
      lassign $key row_group row_kind master
      if {$row_group eq $group && $row_kind eq $kind} { dict set rows $master $count }
    }
    dict for {master count} $rows {
      puts [format "spares: %-10s %-6s %-22s %5d %5d" $group $kind $master $count \
        [expr {$master eq $planned_master ? $plan : 0}]]
      dict incr totals [list $kind $master] $count
    }
  }
}
dict for {key count} $totals {
  lassign $key kind master
  lassign [dict get $kinds $kind] planned_master plan
  puts [format "spares: %-10s %-6s %-22s %5d %5d" total $kind $master $count \
    [expr {$master eq $planned_master ? $plan * [dict size $groups] : 0}]]
}
puts "spares: [dict size $found] of [dict size $planned] planned spare cells found, $extra other instances named spare_*"

# read the change list named by ECO_CHANGES
# Each pin is held to its last line, since the metal-only change stage
# applies the lines in order. The steps below leave every listed pin to
# this one and hold the other pins of a used spare to release 1.2.
set list_name ""
set listed {}
set used {}
if {[info exists ::env(ECO_CHANGES)] && [string trim $::env(ECO_CHANGES)] ne ""} {
  set list_name $::env(ECO_CHANGES)
  if {![file isfile $list_name] || ![file readable $list_name]} {
    give_up "no readable change list $list_name"
  }
  set channel [open $list_name]
  set lines [split [read $channel] \n]
  close $channel
  puts "spares: change list $list_name"

  set new_nets 0
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [regsub {(^|\s)#.*$} $line ""]]
    if {[llength $words] == 0} continue
    set words [lassign $words keyword]
    set where "line $number ($keyword)"

    if {$keyword eq "net"} {
      if {[llength $words] != 1} {
        fail list "$where: expected one net name, got [llength $words]"
      } elseif {[$block findNet [lindex $words 0]] eq "NULL"} {
        fail list "$where: net [lindex $words 0] is not in the database"
      } else {
        incr new_nets
      }
      continue
    }
    if {$keyword ni {connect disconnect}} {
      fail list "line $number: unknown keyword \"$keyword\""
      continue
    }

    set wanted [expr {$keyword eq "connect" ? 3 : 2}]
    if {[llength $words] != $wanted} {
      fail list "$where: expected $wanted names, got [llength $words]"
      continue
    }
    lassign $words inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail list "$where: no instance $inst_name"
      continue
    }
    if {[$inst findITerm $pin_name] eq "NULL"} {
      fail list "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
      continue
    }

    # keep the names as the database spells them, with its escapes
    set inst_name [$inst getName]
    set net [expr {$keyword eq "connect" ? [$block findNet $net_name] : "NULL"}]
    if {$net ne "NULL"} { set net_name [$net getName] }
    dict set listed $inst_name/$pin_name [list $inst_name $pin_name $net_name $number]
    set pins [expr {[dict exists $used $inst_name] ? [dict get $used $inst_name] : {}}]
    if {[dict exists $found $inst_name] && $pin_name ni $pins} {
      dict lappend used $inst_name $pin_name
    }
  }
  if {[dict size $listed] == 0} {
    fail list "the change list connects nothing"
  }

  # hold every listed pin to its net
  set matched 0
  set other_pins 0
  dict for {key entry} $listed {
    lassign $entry inst_name pin_name net_name number
    if {![dict exists $found $inst_name]} { incr other_pins }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$actual eq $net_name} {
      incr matched
    } elseif {$net_name eq ""} {
      fail list "$key is on net $actual, not open as listed (line $number)" $inst_name
    } elseif {$actual eq ""} {
      fail list "$key is open, not on $net_name as listed (line $number)" $inst_name
    } else {
      fail list "$key is on net $actual, not $net_name as listed (line $number)" $inst_name
    }
  }
  close_step list
  puts "spares: change list: [count_of [dict size $listed] "listed pin"], $matched as listed,\
    [expr {[dict size $listed] - $other_pins}] on spares ([dict size $used] used), $other_pins on other cells,\
    [count_of $new_nets "new net"]"
}

# hold each spare to its group's point
set fixed 0
set worst_spread -1.0
set worst_cell ""
dict for {name inst} $found {
  lassign [dict get $planned $name] group
  lassign [dict get $groups $group] group_x group_y
  # The database calls DEF's FIXED status FIRM, and writes LOCKED as FIXED too.
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED}} {
    incr fixed
  } else {
    fail place "$name is $status, not FIXED" $name
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set spread [expr {abs($x - $group_x) + abs($y - $group_y)}]
  if {$spread > $spread_limit} {
    fail place [format "%s has its centre at (%.2f, %.2f) um, %.2f um from the point of group %s, more than %s um" \
      $name $x $y $spread $group $spread_limit] $name
  }
  if {$spread > $worst_spread} {
    set worst_spread $spread
    set worst_cell $name
  }
}
close_step place
if {[dict size $found] > 0} {
  puts [format "spares: placement: %d of %d FIXED, worst distance %.2f um from the group's point (%s), limit %s um" \
    $fixed [dict size $found] $worst_spread $worst_cell $spread_limit]
} else {
  fail place "no spare cells to hold to their points"
}

# check the tie nets and the spare pins on them
set tied 0
set free_outputs 0
set untouchable 0
foreach group [dict keys $groups] {
  set lo_name spare_${group}_lo
  set tie_name spare_${group}_tie
  set lo [$block findNet $lo_name]

  # list the pins that belong on the net
  set expected {}
  dict for {name inst} $found {
    if {[lindex [dict get $planned $name] 0] ne $group} continue
    if {$name eq $tie_name} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && ![dict exists $listed $name/$pin]} { dict set expected $name/$pin output }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $listed $name/$pin]} continue
      if {[$iterm isInputSignal] && (![is_flop $inst] || $pin eq "D")} {
        dict set expected $name/$pin input
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail tie "$name/$pin is unconnected, not on $lo_name[unlisted $name $pin]" $name
        } elseif {[$net getName] ne $lo_name} {
          fail tie "$name/$pin is on net [$net getName], not $lo_name[unlisted $name $pin]" $name
        } else {
          incr tied
        }
      }

      # check that the outputs of spare gates are free
      if {[$iterm isOutputSignal] && ![is_flop $inst]} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          incr free_outputs
          continue
        }
        set others [lmap other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          string cat [[$other getInst] getName]/[[$other getMTerm] getName]
        }]
        set ports [lmap term [$net getBTerms] { $term getName }]
        if {[llength $others] + [llength $ports] > 0} {
          fail used "$name/$pin is read by [join [concat $others $ports] {, }] on net [$net getName][unlisted $name $pin]" $name
        } else {
          incr free_outputs
        }
      }
    }
  }

  # allow nothing else on the net, and the tie as its only driver
  if {$lo eq "NULL"} {
    fail tie "no net $lo_name"
    continue
  }
  if {![$lo isDoNotTouch]} {
    fail tie "net $lo_name is not dont_touch"
  } else {
    incr untouchable
  }
  set drivers 0
  foreach iterm [$lo getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $listed $key]} continue
    if {[dict exists $expected $key]} {
      if {[dict get $expected $key] eq "output"} { incr drivers }
      continue
    }
    fail used "net $lo_name also connects $key ([[[$iterm getInst] getMaster] getName])"
  }
  foreach term [$lo getBTerms] {
    fail used "net $lo_name also connects port [$term getName]"
  }
  if {$drivers != 1} {
    fail tie "net $lo_name is not driven by $tie_name"
  }
}

# check dont_touch on every spare gate and tie
# The metal-only change stage clears it on the spares that the list uses.
dict for {name inst} $found {
  if {[is_flop $inst] || [dict exists $used $name]} continue
  if {[$inst isDoNotTouch]} {
    incr untouchable
  } else {
    fail tie "$name is not dont_touch[unlisted $name {}]" $name
  }
}
close_step tie
close_step used
puts "spares: ties: $tied spare inputs on their group's tie net, $free_outputs spare gate outputs free,\
  dont_touch on $untouchable cells and nets"

# find the one signal input of a buffer, inverter or delay cell
# Any other cell gives "", so that a trace stops there.
set link_inputs {}
proc link_input {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::link_inputs $name]} {
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] } else { incr outputs }
    }
    dict set ::link_inputs $name [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
  }
  return [dict get $::link_inputs $name]
}

# follow a net back through link cells to its input port or driving pin
proc trace_back {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none "unconnected" $depth] }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [list port [$term getName] $depth] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "net [$net getName] without a driver" $depth] }
    set inst [$driver getInst]
    set input [link_input $inst]
    if {$input eq ""} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName] ([[$inst getMaster] getName])" $depth $driver]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list none "a loop of link cells" $depth]
}

# find every pin or port that a net reaches through link cells
# Pins that the change list names are left out, since the list judges them.
proc trace_forward {net} {
  set sinks {}
  set todo [list $net]
  set seen {}
  while {[llength $todo] > 0 && [dict size $seen] < 256} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      lappend sinks [list port [$term getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::listed [$inst getName]/[[$iterm getMTerm] getName]]} continue
      if {[link_input $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
        }
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  if {[llength $todo] > 0} {
    lappend sinks [list none "more than 256 nets of link cells"]
  }
  return $sinks
}

# trace each spare flop's clock, enable and chain
set flops 0
set clock_depths {}
dict for {name inst} $found {
  if {![is_flop $inst]} continue
  incr flops
  lassign [dict get $planned $name] group
  set clock [lindex [dict get $groups $group] 2]

  if {![dict exists $listed $name/CLK]} {
    lassign [trace_back [[$inst findITerm CLK] getNet]] kind source depth
    if {$kind ne "port" || $source ne $clock} {
      fail flop "$name/CLK is clocked from $source, not from port $clock through clock buffers[unlisted $name CLK]" $name
    } else {
      lappend clock_depths $depth
    }
  }

  if {![dict exists $listed $name/SE]} {
    lassign [trace_back [[$inst findITerm SE] getNet]] kind source
    if {$kind ne "port" || $source ne "scan_en"} {
      fail flop "$name/SE comes from $source, not from port scan_en through buffers[unlisted $name SE]" $name
    }
  }

  if {![dict exists $listed $name/SI]} {
    lassign [trace_back [[$inst findITerm SI] getNet]] kind source depth driver
    if {!($kind eq "port" && [string match "scan_in*" $source])
        && !($kind eq "pin" && [is_flop [$driver getInst]] && [[$driver getMTerm] getName] eq "QN")} {
      fail flop "$name/SI comes from $source, not from a scan flop's QN or a scan_in port[unlisted $name SI]" $name
    }
  }

  if {[dict exists $listed $name/QN]} continue
  set output [$inst findITerm QN]
  set sinks [expr {[$output getNet] eq "NULL" ? {} : [trace_forward [$output getNet]]}]
  if {[llength $sinks] == 0} {
    fail flop "$name/QN reaches no scan input[unlisted $name QN]" $name
  }
  foreach sink $sinks {
    lassign $sink kind target
    if {$kind eq "none"} {
      fail flop "$name/QN reaches $target[unlisted $name QN]" $name
      continue
    }
    if {$kind eq "port"} {
      if {![string match "scan_out*" $target]} { fail flop "$name/QN reaches port $target[unlisted $name QN]" $name }
      continue
    }
    set pin [[$target getMTerm] getName]
    if {![is_flop [$target getInst]] || $pin ne "SI"} {
      fail flop "$name/QN is read by [[$target getInst] getName]/$pin ([[[$target getInst] getMaster] getName])[unlisted $name QN]" $name
    }
  }
}
close_step flop
if {[llength $clock_depths] > 0} {
  set depths "[tcl::mathfunc::min {*}$clock_depths] to [tcl::mathfunc::max {*}$clock_depths] buffers"
} else {
  set depths "none"
}
puts "spares: flops: $flops checked for clock, scan enable, scan input and QN loads, clock paths of $depths"

# sample the rows against the group points
# Halos are soft blockages, which keep no cell out, so their rows count.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend blocked [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}
set step $dbu
set samples 0
set beyond 0
set worst_distance -1.0
set worst_point ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y_um [um $y]
  set spans [lmap area $blocked {
    if {$y < [$area yMin] || $y > [$area yMax]} continue
    list [$area xMin] [$area xMax]
  }]
  set offsets [dict values [dict map {group point} $groups {
    list [lindex $point 0] [expr {abs($y_um - [lindex $point 1])}] $group
  }]]
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
  lappend xs [$box xMax]
  foreach x $xs {
    set inside 0
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set inside 1; break }
    }
    if {$inside} continue
    incr samples
    set x_um [um $x]
    set nearest ""
    foreach offset $offsets {
      lassign $offset group_x dy group
      set distance [expr {abs($x_um - $group_x) + $dy}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $distance_limit} {
      incr beyond
      fail cover [format "point (%.2f, %.2f) um lies %.2f um from the nearest group, %s" $x_um $y_um $nearest $nearest_group]
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst_point [format "(%.2f, %.2f) um" $x_um $y_um]
      set worst_group $nearest_group
    }
  }
}
close_step cover
if {$samples == 0} {
  fail cover "no row to sample"
} else {
  puts [format "spares: coverage: %d points on %d rows, %d beyond %s um, worst %s at %.2f um from group %s" \
    $samples [llength [$block getRows]] $beyond $distance_limit $worst_point $worst_distance $worst_group]
}

# report each spare that the list uses
dict for {name pins} $used {
  set inst [dict get $found $name]
  set connections [lmap pin $pins {
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "$pin open" : "$pin on [$net getName]"}
  }]
  set master [[$inst getMaster] getName]
  if {[dict exists $problems $name]} {
    puts "spares: used $name ($master) does not match the list,\
      [count_of [dict get $problems $name] problem]: [join $connections {, }]"
  } else {
    puts "spares: used $name ($master) matches the list: [join $connections {, }]"
  }
}

set against [expr {$list_name eq "" ? "" : " against [file tail $list_name]"}]
if {$failures > 0} {
  puts "spares FAIL: [count_of $failures problem] in [file tail $odb]$against"
  exit 1
}
set note [expr {$list_name eq "" ? "" : ", [dict size $used] used as listed in [file tail $list_name]"}]
puts [format "spares: PASS %d spare cells in %d groups, worst spread %.2f um, worst coverage distance %.2f um%s" \
  [dict size $found] [dict size $groups] $worst_spread $worst_distance $note]
