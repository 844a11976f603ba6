# Hold cells of the top by launch and capture

set out_dir $::env(TOP_HOLD_DIR)
file mkdir $out_dir
set margin $::env(HOLD_SLACK_MARGIN)

proc say {text} { puts "top-hold: $text" }
proc fail {text} { say "FAIL $text"; exit 1 }
proc need {path} { if {![file readable $path]} { fail "missing $path" }; set path }
proc bare {name} { string map {\\ {}} $name }
proc ps {seconds} { expr {$seconds * 1e12} }
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return nan }
  expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}
proc low {values} { if {[llength $values] == 0} { return nan }; tcl::mathfunc::min {*}$values }
proc high {values} { if {[llength $values] == 0} { return nan }; tcl::mathfunc::max {*}$values }

if {![info exists ::env(FLOW_SCAN_FREE)]} { fail "FLOW_SCAN_FREE is unset, so the shift paths would go untimed" }

# read the placed instance names
set placed {}
set in_components 0
set file [open [need $::env(TOP_HOLD_PLACED_DEF)]]
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set placed [bare $name] 1 }
}
close $file
if {[dict size $placed] == 0} { fail "no components in $::env(TOP_HOLD_PLACED_DEF)" }
say "[dict size $placed] placed instances read"

# load the routed top at the fast corner, as the flow times it
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(TOP_HOLD_LIBS)] { read_liberty [need $library] }
read_db [need $::env(TOP_HOLD_ODB)]
source $::env(LAYER_PARASITICS_FILE)
read_spef [need $::env(TOP_HOLD_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(TOP_HOLD_SDC)]
set_propagated_clock [all_clocks]
say "routed view: [file tail $::env(TOP_HOLD_ODB)], [file tail $::env(TOP_HOLD_SPEF)], [file tail $::env(TOP_HOLD_SDC)] with scan_en free"

set block [ord::get_db_block]
set insts {}
foreach inst [$block getInsts] { dict set insts [bare [$inst getName]] $inst }
proc master_of {name} {
  if {![dict exists $::insts $name]} { return "" }
  [[dict get $::insts $name] getMaster] getName
}
proc is_hold_cell {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $::placed [bare [$inst getName]]]}
}
proc kind_of_inst {name} {
  set master [master_of $name]
  if {$master eq "ifu_thread"} { return partition }
  if {[string match "fakeram7_*" $master]} { return sram }
  return flop
}

# sort the hold cells as the added-cell count does
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} { dict set hold_cells [bare [$inst getName]] $inst }
}
if {[dict size $hold_cells] == 0} { fail "no hold cells in [file tail $::env(TOP_HOLD_ODB)]" }
proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]] > 0} { return port }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc chain_source {inst} {
  while {1} {
    set driver [driver_of $inst]
    if {$driver eq "port" || $driver eq ""} { return $driver }
    if {![is_hold_cell $driver]} { return [bare [$driver getName]] }
    set inst $driver
  }
}
proc chain_sinks {inst} {
  set sinks {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach sink [[[$current findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      if {[is_hold_cell [$sink getInst]]} { lappend todo [$sink getInst] } else { lappend sinks $sink }
    }
  }
  return $sinks
}
set class_of {}
set source_of {}
foreach {name inst} $hold_cells {
  set source [chain_source $inst]
  set class [expr {$source eq "port" || [string match "input*" $source] ? "port" : "other"}]
  foreach sink [chain_sinks $inst] {
    set sink_master [[$sink getInst] getMaster]
    set pin_name [[$sink getMTerm] getName]
    if {[string match "fakeram7_*" [$sink_master getName]]} {
      set class sram
      break
    }
    if {$pin_name eq "SI"} {
      set class shift
    } elseif {![$sink_master isBlock] && $pin_name in {RESETN SETN}} {
      set class reset
    }
  }
  dict set class_of $name $class
  dict set source_of $name $source
}
set class_counts {}
dict for {name class} $class_of { dict incr class_counts $class }
foreach class {shift other port sram reset} {
  say [format "hold cells, %-6s %5d" $class [expr {[dict exists $class_counts $class] ? [dict get $class_counts $class] : 0}]]
}

# find the clock pin of an instance
proc clock_pin_of {name} {
  if {[dict exists $::clock_pins $name]} { return [dict get $::clock_pins $name] }
  set found ""
  foreach pin [get_pins -of_objects [get_cells [list $name]]] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} { set found $pin; break }
  }
  if {$found eq ""} { fail "no clock pin on $name" }
  dict set ::clock_pins $name $found
  return $found
}
set clock_pins {}

# take apart the worst hold path of an endpoint
proc path_terms {end} {
  set start [get_property $end startpoint]
  set start_name [bare [get_full_name $start]]
  set points [get_property $end points]
  if {[get_property $start is_port]} {
    set start_kind [expr {$start_name eq "scan_en" ? "scan_en" : "port"}]
    set start_inst $start_name
    set launch [get_property [lindex $points 0] arrival]
    set launch_nominal $launch
  } else {
    set start_inst [regsub {/[^/]*$} $start_name {}]
    set start_kind [kind_of_inst $start_inst]
    set clock [clock_pin_of $start_inst]
    set launch [get_property $clock arrival_min_rise]
    set launch_nominal [expr {([get_property $clock arrival_min_rise] + [get_property $clock arrival_max_rise]) / 2}]
  }
  set end_name [bare [get_full_name [$end pin]]]
  set end_inst [regsub {/[^/]*$} $end_name {}]
  if {[get_property [$end pin] is_port]} {
    set end_kind port
    set capture_pin ""
    set capture_nominal 0.0
  } else {
    set end_kind [kind_of_inst $end_inst]
    set capture_pin [clock_pin_of $end_inst]
    set capture_nominal [expr {([get_property $capture_pin arrival_min_rise] + [get_property $capture_pin arrival_max_rise]) / 2}]
  }
  set capture [ps [$end target_clk_arrival]]

  # A partition's view adds its own clock tree to the capture clock.
  set capture_clock [expr {$capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_max_rise]}]
  set internal [expr {$end_kind eq "partition" ? $capture - $capture_clock : 0.0}]
  set crpr [ps [$end check_crpr]]
  set hold [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set arrival [ps [$end data_arrival_time]]

  # sum the hold cells on the path
  set holds 0.0
  set buffers {}
  set steps {}
  set previous_arrival [get_property [lindex $points 0] arrival]
  set previous_inst ""
  foreach point $points {
    set pin_arrival [get_property $point arrival]
    set inst [regsub {/[^/]*$} [bare [get_full_name [get_property $point pin]]] {}]
    if {$inst eq $previous_inst && [dict exists $::hold_cells $inst]} {
      set step [expr {$pin_arrival - $previous_arrival}]
      set holds [expr {$holds + $step}]
      lappend buffers $inst
      lappend steps [master_of $inst] $step
    }
    set previous_arrival $pin_arrival
    set previous_inst $inst
  }
  dict create start $start_name start_inst $start_inst start_kind $start_kind end_kind $end_kind \
    slack [ps [$end slack]] launch $launch capture $capture crpr $crpr skew [expr {$capture + $crpr - $launch}] \
    tree_skew [expr {$end_kind eq "port" ? 0.0 : $capture_nominal + $internal - $launch_nominal}] \
    capture_pin_clock $capture_clock hold $hold uncertainty [expr {$required - $capture - $crpr - $hold}] \
    data [expr {$arrival - $launch}] holds $holds buffers $buffers steps $steps
}

# time every hold endpoint
proc measure {args} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    if {[$end check_role] ne "hold"} continue
    dict set ends [bare [get_full_name [$end pin]]] [path_terms $end]
  }
  if {[dict size $ends] == 0} { fail "no hold checks found" }
  return $ends
}
set routed [measure]
say "[dict size $routed] hold endpoints timed on the routed parasitics"

# keep the endpoints behind shift and other-path hold cells
set served {}
dict for {pin terms} $routed {
  set classes [lsort -unique [lmap name [dict get $terms buffers] { dict get $class_of $name }]]
  set kept [lmap class $classes { if {$class ni {shift other}} continue; set class }]
  if {[llength $kept] == 0} continue
  dict set served $pin [expr {"shift" in $kept ? "shift" : "other"}]
}
if {[dict size $served] == 0} { fail "no endpoint lies behind a shift or other-path hold cell" }
set served_pins [lmap pin [dict keys $served] { get_pins [list $pin] }]
say "[dict size $served] endpoints lie behind shift or other-path hold cells"

# time them on placement estimates, then again without those cells
estimate_parasitics -placement
set estimate [measure -to $served_pins]
set removed [lmap {name class} $class_of { if {$class ni {shift other}} continue; set name }]
set before [llength [$block getInsts]]
set clock_before [llength [lmap inst [$block getInsts] { if {![string match clk* [$inst getName]]} continue; set inst }]]
# remove_buffers strips every buffer when given none, so the list is checked first.
if {[llength $removed] == 0} { fail "no hold cells to remove" }
remove_buffers $removed
set clock_after [llength [lmap inst [$block getInsts] { if {![string match clk* [$inst getName]]} continue; set inst }]]
if {$before - [llength [$block getInsts]] != [llength $removed] || $clock_after != $clock_before} {
  fail "removing [llength $removed] hold cells took [expr {$before - [llength [$block getInsts]]}] cells"
}
estimate_parasitics -placement
set unbuffered [measure -to $served_pins]
say "removed [llength $removed] hold cells and timed again on placement estimates"

# find the delay of one hold cell at FF
set cell_delays {}
dict for {pin terms} $routed {
  if {![dict exists $served $pin]} continue
  foreach {master step} [dict get $terms steps] { dict lappend cell_delays $master $step }
}
set all_delays {}
dict for {master delays} $cell_delays {
  say [format "hold cell %-22s %5d on served paths, median delay %5.1f ps" $master [llength $delays] [median $delays]]
  lappend all_delays {*}$delays
}
set cell_delay [median $all_delays]
say [format "one hold cell: %.1f ps, the median of the hold cells on served paths" $cell_delay]
set strongest [lindex [lsort [lmap master [dict keys $cell_delays] { if {![string match HB4* $master]} continue; set master }]] 0]
if {$strongest eq ""} { fail "no HB4 delay cell on the served paths to measure" }
set strong_delay [median [dict get $cell_delays $strongest]]
say [format "one %s: %.1f ps, the longest delay cell that repair may use" $strongest $strong_delay]

# relate each endpoint to what it needs
# The unbuffered slack is anchored to the routed one by the change that
# removal makes on the estimate, since both removal figures are estimates.
proc cells_for {delay} { expr {$delay <= 0 ? 0 : int(ceil($delay / $::cell_delay))} }
proc strong_cells_for {delay} { expr {$delay <= 0 ? 0 : int(ceil($delay / $::strong_delay))} }
set rows {}
set pair_of {}
dict for {pin class} $served {
  set built [dict get $routed $pin]
  if {![dict exists $unbuffered $pin] || ![dict exists $estimate $pin]} { fail "$pin was not timed again" }
  set bare_path [dict get $unbuffered $pin]
  set anchored [expr {[dict get $built slack] + [dict get $bare_path slack] - [dict get [dict get $estimate $pin] slack]}]
  set pair "[dict get $bare_path start_kind]>[dict get $built end_kind]"
  dict set pair_of $pin $pair
  set needs [lmap target [list 0 3 $margin] { expr {max(0.0, $target - $anchored)} }]
  set row [list $pin $class $pair [dict get $bare_path start] [llength [dict get $built buffers]]]
  foreach key {launch capture crpr skew tree_skew hold uncertainty} { lappend row [format %.3f [dict get $built $key]] }
  lappend row [format %.3f [dict get $built capture_pin_clock]]
  lappend row [format %.3f [dict get $built holds]] [format %.3f [dict get $bare_path data]] \
    [format %.3f [dict get $built slack]] [format %.3f $anchored]
  foreach delay $needs { lappend row [format %.3f $delay] [cells_for $delay] }
  lappend rows $row
}
set columns {endpoint class pair start hold_cells launch capture crpr skew tree_skew hold uncertainty capture_pin_clock
  hold_delay bare_data slack bare_slack need_0 cells_0 need_3 cells_3 need_margin cells_margin}
set file [open $out_dir/endpoints.tsv w]
puts $file [join $columns \t]
foreach row $rows { puts $file [join $row \t] }
close $file

# count the cells each chain source needs
# Endpoints that hang from one source share its chain, so a source needs the
# cells of its most demanding endpoint and no more.
set source_need {}
set source_pair {}
foreach row $rows {
  set pin [lindex $row 0]
  set sources [lsort -unique [lmap name [dict get [dict get $routed $pin] buffers] { dict get $source_of $name }]]
  foreach source $sources {
    set key "[lindex $row 1] $source"
    lassign [expr {[dict exists $source_need $key] ? [dict get $source_need $key] : {0 0 0}}] zero three flow
    dict set source_need $key [list [expr {max($zero, [lindex $row 17])}] [expr {max($three, [lindex $row 19])}] \
      [expr {max($flow, [lindex $row 21])}]]
    dict set source_pair $key [lindex $row 2]
  }
}

# count the added cells by class and pair
# A cell that delays several endpoints belongs to the pair of the one with
# the least unbuffered slack.
set added {}
set least {}
foreach row $rows {
  foreach name [dict get [dict get $routed [lindex $row 0]] buffers] {
    if {[dict get $class_of $name] ni {shift other}} continue
    if {[dict exists $least $name] && [dict get $least $name] <= [lindex $row 16]} continue
    dict set least $name [lindex $row 16]
    dict set added $name "[dict get $class_of $name] [lindex $row 2]"
  }
}

# print the table by class and pair
proc column {rows name} {
  set at [lsearch -exact $::columns $name]
  lmap row $rows { lindex $row $at }
}
say "cells needed at 0 ps, +3 ps and the flow margin, in median hold cells / in HB4 cells"
say "class  pair              ends added     at 0     at 3   margin  skew  tree derate  hold  unc  bare data  bare slack (medians, ps)"
set totals {}
foreach class {shift other} {
  set pairs [lsort -unique [lmap row $rows { if {[lindex $row 1] ne $class} continue; lindex $row 2 }]]
  foreach pair $pairs {
    set members [lmap row $rows { if {[lindex $row 1] ne $class || [lindex $row 2] ne $pair} continue; set row }]
    set cells [llength [lmap {name key} $added { if {$key ne "$class $pair"} continue; set name }]]
    set needs {0 0 0 0 0 0}
    dict for {key need} $source_need {
      if {[lindex $key 0] ne $class || [dict get $source_pair $key] ne $pair} continue
      set counts [concat {*}[lmap delay $need { list [cells_for $delay] [strong_cells_for $delay] }]]
      set needs [lmap total $needs value $counts { expr {$total + $value} }]
    }
    set derates [lmap skew [column $members skew] tree [column $members tree_skew] { expr {$skew - $tree} }]
    say [format "%-6s %-16s %5d %5d %4d/%-4d %4d/%-4d %4d/%-4d %5.1f %5.1f %6.1f %5.1f %4.1f %9.1f %11.1f" $class $pair \
      [llength $members] $cells {*}$needs [median [column $members skew]] [median [column $members tree_skew]] \
      [median $derates] [median [column $members hold]] [median [column $members uncertainty]] \
      [median [column $members bare_data]] [median [column $members bare_slack]]]
    foreach key {ends added n0 s0 n3 s3 nm sm} value [list [llength $members] $cells {*}$needs] { dict incr totals "$class $key" $value }
  }
  say [format "%-6s %-16s %5d %5d %4d/%-4d %4d/%-4d %4d/%-4d" $class total \
    {*}[lmap key {ends added n0 s0 n3 s3 nm sm} { dict get $totals "$class $key" }]]
}

# compare the clock arrivals of the top's flops and the partitions
set flop_clocks {}
set partition_clocks {}
foreach pin [all_registers -clock_pins] {
  set name [regsub {/[^/]*$} [bare [get_full_name $pin]] {}]
  if {[kind_of_inst $name] eq "flop"} { lappend flop_clocks [get_property $pin arrival_min_rise] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_thread"} {
    lappend partition_clocks [get_property [clock_pin_of [bare [$inst getName]]] arrival_min_rise]
  }
}
say [format "clock arrival, top flops:            n %4d min %6.1f median %6.1f max %6.1f" [llength $flop_clocks] \
  [low $flop_clocks] [median $flop_clocks] [high $flop_clocks]]
say [format "clock arrival, partition clock pins: n %4d min %6.1f median %6.1f max %6.1f" [llength $partition_clocks] \
  [low $partition_clocks] [median $partition_clocks] [high $partition_clocks]]
set view_latency [lmap row $rows {
  if {![string match "*>partition" [lindex $row 2]]} continue
  expr {[lindex $row 6] - [lindex $row 12]}
}]
if {[llength $view_latency] > 0} {
  say [format "partition capture clock less its clock pin: median %.1f ps (the view's clock tree path)" [median $view_latency]]
}
say "done, tables in $out_dir"
