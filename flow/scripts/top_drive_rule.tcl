# Drive rule of the top's long nets

# Size every driver for its wire after the global route's repair. A long top
# net that passes with quiet neighbours can carry several times its load when
# the chip's routes on the reserved M7 tracks and its own neighbours switch,
# so each unit of drive strength gets at most TOP_WIRE_PER_DRIVE fF of wire.
# Only the drivers' sizes change.
set wire_per_drive [expr {$::env(TOP_WIRE_PER_DRIVE) * 1e-15}]
set corner [sta::find_corner slow]
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]

# read the drive strength from a master's name
proc drive_of {name} {
  if {[regexp {x(p?)(\d+)(f?)_ASAP7} $name -> point digits]} {
    if {$point eq "p"} {
      return [expr {"0.$digits" + 0.0}]
    }
    return [expr {$digits + 0.0}]
  }
  return 0.0
}

# collect the usable masters of each family and threshold voltage
set ::families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x(p?\d+f?)_ASAP7_75t_(\S+)$} $name -> base size vt]} continue
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip || [get_lib_cells -quiet */$name] eq ""} continue
    dict lappend ::families "$base/$vt" [list [drive_of $name] $name]
  }
}

# pick the weakest stronger master of the family that meets the need, else the strongest
proc stronger_master {name need} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?\d+f?)_ASAP7_75t_(\S+)$} $name -> base size vt]} {
    return ""
  }
  if {![dict exists $::families "$base/$vt"]} {
    return ""
  }
  set current [drive_of $name]
  set best ""
  set strongest ""
  foreach entry [lsort -real -index 0 [dict get $::families "$base/$vt"]] {
    lassign $entry drive master
    if {$drive <= $current} continue
    set strongest $master
    if {$best eq "" && $drive >= $need} {
      set best $master
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

# list the drivers that break the rule
# Hold buffers, clock gates, clock nets and spares keep their sizes.
estimate_parasitics -global_routing
set changes {}
set checked 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
  if {[string match "clknet*" [get_full_name $net]]} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} continue
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set master [get_property $cell ref_name]
  set inst_name [get_full_name $cell]
  if {[string match "spare_*" $inst_name] || [string match "HB*" $master] || [string match "ICG*" $master]} continue
  incr checked
  set wire [$net wire_capacitance $corner max]
  set need [expr {$wire / $wire_per_drive}]
  if {$need <= [drive_of $master]} continue
  set replacement [stronger_master $master $need]
  if {$replacement eq ""} continue
  lappend changes [list $inst_name $master $replacement [expr {$wire * 1e15}]]
}
puts [format "drive: %d drivers checked, %d below %.1f fF of wire a unit of drive" $checked [llength $changes] $::env(TOP_WIRE_PER_DRIVE)]

# resize, legalize and route the changed nets again
global_route -start_incremental
foreach change $changes {
  lassign $change inst_name master replacement
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$replacement] 0]
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_drive_rule.rpt

# write the guides again for the detailed route
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
puts [format "drive: %d drivers resized, setup worst slack %.1f ps, hold worst slack %.1f ps" [llength $changes] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
