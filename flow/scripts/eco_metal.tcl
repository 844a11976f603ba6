# Metal-only change of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {text} {
  puts "eco: FAIL $text"
  exit 1
}

# keep the base variant out of reach
set base $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/base
if {[file normalize $::env(RESULTS_DIR)] eq [file normalize $base]} {
  fail "FLOW_VARIANT must name a new variant, not base"
}

# read the routed base
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# spares and tie nets by group
set spare_prefixes {}
set tie_nets {}
foreach entry $::env(SPARE_GROUPS) {
  set group [lindex [split $entry :] 0]
  lappend spare_prefixes spare_${group}_
  lappend tie_nets spare_${group}_lo
}
proc is_spare {name} {
  foreach prefix $::spare_prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# read the change list
# A line is "net NAME" for a new net, "connect INSTANCE PIN NET", which
# takes the pin off the net it is on, or "disconnect INSTANCE PIN". A word
# that begins with # starts a comment. Names are written as the database
# holds them, without the escapes of DEF or Verilog.
if {![info exists ::env(ECO_CHANGES)] || ![file readable $::env(ECO_CHANGES)]} {
  fail "no readable change list in ECO_CHANGES"
}
set channel [open $::env(ECO_CHANGES)]
set lines [split [read $channel] \n]
close $channel
puts "eco: change list $::env(ECO_CHANGES)"

# check every line against the design before anything is changed
# Each pin's net is followed through the list, so a later line sees the
# effect of an earlier one.
set new_nets {}
set edits {}
set pin_nets {}
set touched_nets {}
set named_spares {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {(^|\s)#.*$} $line ""]]
  if {[llength $words] == 0} continue
  set words [lassign $words keyword]
  set where "line $number ($keyword)"

  if {$keyword eq "net"} {
    if {[llength $words] != 1} { fail "$where: expected one net name" }
    set name [lindex $words 0]
    if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
      fail "$where: net $name exists already"
    }
    lappend new_nets $name
    continue
  }
  if {$keyword ni {connect disconnect}} {
    fail "line $number: unknown keyword \"$keyword\""
  }

  set expected [expr {$keyword eq "connect" ? 3 : 2}]
  if {[llength $words] != $expected} {
    fail "$where: expected $expected names, got [llength $words]"
  }
  lassign $words inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { fail "$where: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} { fail "$where: $inst_name/$pin_name is a supply pin" }
  if {[$iterm isClocked] || [$iterm getSigType] eq "CLOCK"
      || ([string match "SDF*" [[$inst getMaster] getName]] && $pin_name in {SE SI})} {
    fail "$where: $inst_name/$pin_name is a clock or scan pin, which keeps its tree and chain"
  }
  if {[is_spare $inst_name]} {
    dict set named_spares $inst_name 1
  } elseif {![$iterm isInputSignal]} {
    fail "$where: $inst_name is not a spare, and only its inputs may be reconnected"
  } elseif {[$inst isDoNotTouch]} {
    fail "$where: $inst_name is not a spare and is dont_touch"
  }

  set key [list $inst_name $pin_name]
  if {![dict exists $pin_nets $key]} {
    set net [$iterm getNet]
    dict set pin_nets $key [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set old_net [dict get $pin_nets $key]
  if {$keyword eq "connect"} {
    if {[$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
      fail "$where: no net $net_name"
    }
    if {$old_net eq $net_name} { fail "$where: $inst_name/$pin_name is on $net_name already" }
  } elseif {$old_net eq ""} {
    fail "$where: $inst_name/$pin_name is open already"
  }
  foreach name [list $old_net $net_name] {
    if {$name ne ""} { dict set touched_nets $name 1 }
  }
  dict set pin_nets $key $net_name
  lappend edits [list $keyword $inst_name $pin_name $net_name]
}
if {[llength $edits] == 0} { fail "the change list connects nothing" }

# refuse open inputs, supply nets and other dont_touch nets
dict for {key net_name} $pin_nets {
  lassign $key inst_name pin_name
  if {$net_name eq "" && [[[$block findInst $inst_name] findITerm $pin_name] isInputSignal]} {
    fail "input $inst_name/$pin_name is left open"
  }
}
set cleared_nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "net $name is a supply net"
  }
  if {[$net isDoNotTouch]} {
    if {$name ni $tie_nets} { fail "net $name is dont_touch and no spare tie net" }
    lappend cleared_nets $net
  }
}
puts "eco: [llength $edits] pin changes, [llength $new_nets] new nets, [dict size $touched_nets] nets touched"
puts "eco: spares named [lsort [dict keys $named_spares]]"

# record cells and wires before the change
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc wire_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $shapes
}
set places_before [cell_places $block]
set wires_before [wire_shapes $block]

# clear dont_touch on the named spares and the tie nets they leave
foreach name [dict keys $named_spares] {
  [$block findInst $name] setDoNotTouch 0
}
foreach net $cleared_nets {
  $net setDoNotTouch 0
}

# route in the level's own layers, with the clock trunks held to theirs
# The partition trial touched no net near a clock trunk, but the router
# also reroutes neighbours, so the layer rules of the full flow apply here.
source_env_var_if_exists FASTROUTE_TCL
source_env_var_if_exists TRUNK_LAYERS_TCL

global_route -start_incremental

# apply the list
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach edit $edits {
  lassign $edit keyword inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$keyword eq "connect"} {
    $iterm connect [$block findNet $net_name]
  }
  puts "eco: $keyword $inst_name $pin_name $net_name"
}

# remove the wires of every net whose pins changed
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# route the changed nets in detail
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# restore dont_touch on the tie nets, which still hold the unused spares
foreach net $cleared_nets {
  $net setDoNotTouch 1
}

# check that no cell was added, moved or removed
set places_after [cell_places $block]
set changed 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "eco: cell $name was removed"
    incr changed
  } elseif {[dict get $places_after $name] ne $place} {
    puts "eco: cell $name was moved or resized"
    incr changed
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    puts "eco: cell $name ([lindex $place 0]) was added"
    incr changed
  }
}
puts "eco: [dict size $places_after] cells, $changed added, moved, resized or removed"
if {$changed > 0} { fail "the change must leave every cell as it was" }

# check the routing
if {![design_is_routed]} { fail "nets are left unrouted" }
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
if {![file exists $drc_report]} { fail "the router wrote no violation report" }
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations routing violations"
if {$violations > 0} { fail "the router left $violations violations, see $drc_report" }
if {[file size $drc_report] > 0} { fail "$drc_report is not empty but names no violation" }

# count the rerouted nets
set wires_after [wire_shapes $block]
set rerouted {}
dict for {name shape} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
    lappend rerouted $name
  }
}
foreach name [dict keys $wires_before] {
  if {![dict exists $wires_after $name]} { lappend rerouted $name }
}
set dbu [$block getDbUnitsPerMicron]
# A net that the list leaves with its driver alone has no wire.
foreach name [lsort [dict keys $touched_nets]] {
  if {[dict exists $wires_after $name]} {
    set length [lindex [dict get $wires_after $name] 0]
    puts [format "eco: net %s, %.2f um of wire" $name [expr {$length / double($dbu)}]]
  } else {
    puts "eco: net $name, no wire, [llength [[$block findNet $name] getITerms]] pins left"
  }
}
set others {}
foreach name $rerouted {
  if {![dict exists $touched_nets $name]} { lappend others $name }
}
puts "eco: [llength $rerouted] nets rerouted, [llength $others] of them not in the list"
foreach name [lrange $others 0 19] {
  puts "eco: also rerouted $name"
}

# write the new variant's fill stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
