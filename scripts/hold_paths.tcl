# Hold paths of the routed partition

set out_dir $::env(HOLD_DIR)
file mkdir $out_dir
set role [expr {[info exists ::env(HOLD_ROLE)] ? $::env(HOLD_ROLE) : "partition"}]

proc say {text} { puts "hold: $text" }
proc fail {text} {
  puts "hold: FAIL $text"
  exit 1
}
proc need {path} {
  if {![file readable $path]} { fail "missing $path" }
  return $path
}
proc bare {name} { string map {\\ {}} $name }
proc ps {seconds} { expr {$seconds * 1e12} }

# find the worst hold path at every endpoint
proc worst_ends {args} {
  find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

# write and read tab-separated tables
proc write_table {name header rows} {
  set file [open $::out_dir/$name w]
  puts $file [join $header \t]
  foreach row $rows { puts $file [join $row \t] }
  close $file
}
proc read_table {name} {
  set path [need $::out_dir/$name]
  set file [open $path]
  set header [split [gets $file] \t]
  set rows {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { fail "unparsed line in $path: $line" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $file
  return $rows
}

# read sign-off's view of one mode plainly
if {$role eq "signoff"} {
  set mode $::env(HOLD_MODE)
  set signoff_dir $::env(HOLD_SIGNOFF_DIR)
  set sdc [need $signoff_dir/timing/$mode/FF/effective.sdc]

  # Take sign-off's own copies of the register libraries, which drop the
  # clock gates' when conditions. With the kit's files the clock stops at
  # every gate.
  set libraries {}
  foreach library $::env(BC_NLDM_LIB_FILES) {
    set copy $signoff_dir/liberty$library
    lappend libraries [expr {[file exists $copy] ? $copy : $library}]
  }
  set text [read [set file [open $sdc]]]
  close $file
  foreach sram [lsort -unique [regexp -all -inline {fakeram7_\d+x\d+} $text]] {
    lappend libraries [need $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib]
  }
  foreach library $libraries { read_liberty $library }
  read_db [need $signoff_dir/layout/final.odb]

  # Read the written constraints in nanoseconds, the unit they were written in.
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $sdc
  set_cmd_units -time ps
  read_spef [need $signoff_dir/parasitics/FF.spef]

  set rows {}
  foreach end [worst_ends] {
    lappend rows [list [bare [get_full_name [$end pin]]] [format %.3f [ps [$end slack]]] [$end check_role] \
      [bare [get_full_name [get_property $end startpoint]]]]
  }
  if {[llength $rows] == 0} { fail "no hold checks in sign-off's $mode view" }
  write_table signoff_$mode.tsv {endpoint slack role startpoint} $rows
  say "sign-off $mode: [llength $rows] endpoints read"
  exit 0
}

# measure the top's arrivals at the partition pins
if {$role eq "top"} {
  foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(HOLD_TOP_LIBS)] { read_liberty [need $library] }
  read_db [need $::env(HOLD_TOP_RESULTS)/6_final.odb]
  read_spef [need $::env(HOLD_TOP_RESULTS)/6_final.spef]
  set ::clock_tree_built 1
  read_sdc [need $::env(HOLD_TOP_SDC)]
  set_propagated_clock [all_clocks]

  # collect the data inputs of every partition
  set pins {}
  set clock_arrival {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ifu_thread"} continue
    set name [$inst getName]
    dict set clock_arrival $name [get_property [get_pins $name/clk] arrival_min_rise]
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} { fail "no partition inputs at the top" }

  # The abstract holds a hold check at each input, so each is an endpoint.
  set rows {}
  set checked {}
  foreach end [worst_ends -to $pins] {
    set name [bare [get_full_name [$end pin]]]
    set inst [lindex [split $name /] 0]
    set arrival [ps [$end data_arrival_time]]
    dict set checked $name 1
    lappend rows [list $inst [lindex [split $name /] 1] [format %.3f $arrival] [format %.3f [dict get $clock_arrival $inst]] \
      [format %.3f [expr {$arrival - [dict get $clock_arrival $inst]}]] [format %.3f [ps [$end slack]]] \
      [bare [get_full_name [get_property $end startpoint]]]]
  }
  set unchecked [expr {[llength $pins] - [dict size $checked]}]
  write_table top_pins.tsv {instance pin arrival clock relative slack startpoint} $rows
  say "top: [llength $rows] partition inputs measured, $unchecked without a hold check"
  exit 0
}

# start the sign-off and top sessions beside this one
if {![info exists ::env(FLOW_SCAN_FREE)]} { fail "FLOW_SCAN_FREE is unset, so the shift paths would go untimed" }
set script [file normalize [info script]]
set jobs {}
foreach mode {func shift} {
  set log $out_dir/signoff_$mode.log
  lappend jobs [open |[list env HOLD_ROLE=signoff HOLD_MODE=$mode openroad -no_splash -no_init -threads 1 -exit $script >& $log] w] $log
}
set log $out_dir/top.log
lappend jobs [open |[list env HOLD_ROLE=top $::env(OPENROAD_EXE) -no_splash -no_init -threads 1 -exit $script >& $log] w] $log
say "sign-off and top sessions started, logs in $out_dir"

# load the routed partition at the fast corner
foreach library $::env(FAST_LIB_FILES) { read_liberty $library }
read_db [need $::env(RESULTS_DIR)/6_final.odb]
source $::env(LAYER_PARASITICS_FILE)
read_spef [need $::env(RESULTS_DIR)/6_final.spef]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set reference [lindex [at_mean_arrival clk] end]
set reference_name [bare [get_full_name $reference]]
say "flow view: 6_final.spef, [file tail $::env(LEVEL_SDC)] with scan_en free, inputs from $reference_name"

set block [ord::get_db_block]
proc is_hold_buffer {inst} { regexp {^hold\d+$} [$inst getName] }
proc is_buffer {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc is_sram {inst} { string match "fakeram7_*" [[$inst getMaster] getName] }
set insts {}
foreach inst [$block getInsts] { dict set insts [bare [$inst getName]] $inst }
proc inst_of {name} {
  if {![dict exists $::insts $name]} { fail "no instance $name" }
  return [dict get $::insts $name]
}

# find what drives a net: a port, a cell and its output pin, or nothing
proc net_driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return none
}

# find the input of a cell that a shift link passes through
# A buffer, a delay cell (HB*) or an inverter is any cell of one signal
# input and one signal output, whatever its name or master's family, so
# that the flow's hold, repair and port buffers and its inverter pairs are
# all followed. Any other cell gives "".
proc link_input {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::link_inputs $name]} {
    set inputs {}
    set others {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] } else { lappend others [$mterm getIoType] }
    }
    dict set ::link_inputs $name [expr {[llength $inputs] == 1 && $others eq "OUTPUT" ? [lindex $inputs 0] : ""}]
  }
  return [dict get $::link_inputs $name]
}
set link_inputs {}

# follow a hold buffer back to its source, buffers after a port counting as the port
proc chain_source {inst} {
  set source ""
  while {1} {
    lassign [net_driver [[$inst findITerm A] getNet]] kind driver
    if {$kind ne "inst"} { return [list $kind $driver] }
    if {$source eq "" && ![is_hold_buffer $driver]} { set source $driver }
    if {![is_buffer $driver]} { return [list inst $source] }
    set inst $driver
  }
}

# follow a hold buffer on to the pins that it delays
proc chain_loads {inst} {
  set loads {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach sink [[[$current findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      if {[is_hold_buffer [$sink getInst]]} {
        lappend todo [$sink getInst]
      } else {
        lappend loads $sink
      }
    }
  }
  return $loads
}

# find the gate or root that a clock net hangs from
proc clock_branch {net} {
  if {[dict exists $::branches [$net getName]]} { return [dict get $::branches [$net getName]] }
  set start [$net getName]
  set branch root
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "inst"} break
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      set branch [$driver getName]
      break
    }
    set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]
    if {[llength $inputs] == 0} break
    set net [[lindex $inputs 0] getNet]
  }
  dict set ::branches $start $branch
  return $branch
}
set branches {}

# find the clock leaf and branch of a register or SRAM
proc clock_of {inst_name} {
  set inst [inst_of $inst_name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      return [list [$net getName] [clock_branch $net]]
    }
  }
  return {none none}
}

# relate the clocks of two registers
proc clock_relation {launch capture} {
  lassign [clock_of $launch] launch_leaf launch_branch
  lassign [clock_of $capture] capture_leaf capture_branch
  if {$launch_leaf eq $capture_leaf} { return "same leaf" }
  if {$launch_branch eq $capture_branch} { return "same branch" }
  return "across branches"
}

# sort the hold buffers as the added-cell count does
set classes {}
set buffer_class {}
set loads_of {}
set source_of {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set source [chain_source $inst]
  set loads [chain_loads $inst]
  set class [expr {[lindex $source 0] eq "port" ? "port" : "other"}]
  foreach load $loads {
    if {[is_sram [$load getInst]]} {
      set class sram
      break
    }
    set pin [[$load getMTerm] getName]
    if {$pin eq "SI"} {
      set class shift
    } elseif {$pin in {RESETN SETN}} {
      set class reset
    }
  }
  dict set buffer_class [$inst getName] $class
  dict set loads_of [$inst getName] [lmap load $loads { bare [$load getName /] }]
  dict set source_of [$inst getName] $source
  dict incr classes $class
}
if {[dict size $buffer_class] == 0} { fail "no hold buffers (hold<n>) in the routed partition" }
say "hold buffers: [dict size $buffer_class] ([join [lmap {class count} $classes { string cat "$count $class" }] {, }])"

# trace each scan input back to the flop's QN or the port that feeds it,
# through every buffer, delay cell and inverter on the way
# A scan input that reaches neither is a link left undecomposed, and fails.
set links {}
set scan_inputs {}
set undecomposed {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set holds {}
  set others 0
  while {[llength $holds] + $others < 64} {
    lassign [expr {$net eq "NULL" ? "none" : [net_driver $net]}] kind driver pin
    if {$kind ne "inst"} break
    set input [link_input $driver]
    if {$input eq ""} break
    if {[is_hold_buffer $driver]} { lappend holds [$driver getName] } else { incr others }
    set net [[$driver findITerm $input] getNet]
  }
  set capture [bare [$inst getName]]
  if {$kind eq "inst" && [string match "SDFH*" [[$driver getMaster] getName]] && $pin eq "QN"} {
    dict set links $capture/SI [list launch [bare [$driver getName]] capture $capture holds $holds others $others]
  } elseif {$kind eq "port"} {
    dict set scan_inputs $driver [list capture $capture holds $holds]
  } else {
    set through "[expr {[llength $holds] + $others}] buffers"
    if {$kind eq "inst"} {
      set source "[bare [$driver getName]]/$pin ([[$driver getMaster] getName])"
    } else {
      set source "no driver"
    }
    lappend undecomposed "$capture/SI reaches $source after $through"
  }
}
say "shift links: [dict size $links] from flops, [dict size $scan_inputs] from scan_in ports"
if {[llength $undecomposed] > 0} {
  fail "[llength $undecomposed] shift links left undecomposed, for example [lindex $undecomposed 0]"
}

# collect the ports behind hold buffers
# A hold buffer of the port class can also lie on a scan_in port's chain,
# when a buffer of another name stands between it and the scan input, so
# each port counts each of its buffers once.
set behind {}
dict for {name class} $buffer_class {
  if {$class eq "port"} { dict set behind [lindex [dict get $source_of $name] 1] $name 1 }
}
dict for {port chain} $scan_inputs {
  if {![dict exists $behind $port]} { dict set behind $port {} }
  foreach name [dict get $chain holds] { dict set behind $port $name 1 }
}
set ports [dict map {port names} $behind { dict size $names }]
say "input ports with hold buffers: [dict size $ports], [dict size $scan_inputs] of them scan_in ports whose buffers count as shift"

# split a path into its delays
# The launch is the early clock arrival at the register, or for a port the
# arrival at the reference register. A port's minimum input delay is left
# out, so the figures of a port read as if that delay were 0.
proc path_terms {end} {
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set capture [ps [$end target_clk_arrival]]
  set crpr [ps [$end check_crpr]]
  set hold [ps [$end margin]]
  set required [ps [$end data_required_time]]
  if {[get_property $start is_port]} {
    set kind port
    set launch [get_property $::reference arrival_min_rise]
    set start_name [bare [get_full_name $start]]
  } else {
    set start_name [regsub {/[^/]*$} [bare [get_full_name $start]] {}]
    set kind [expr {[is_sram [inst_of $start_name]] ? "sram" : "register"}]
    set launch [get_property [clock_pin $start_name] arrival_min_rise]
  }
  set previous_arrival [get_property [lindex $points 0] arrival]
  set previous_inst [regsub {/[^/]*$} [bare [get_full_name [get_property [lindex $points 0] pin]]] {}]
  set launch_delay [expr {$previous_arrival - $launch}]
  set wire 0.0
  set cells 0.0
  set holds 0.0
  set depth 0
  set buffers {}
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set inst [regsub {/[^/]*$} [bare [get_full_name [get_property $point pin]]] {}]
    set step [expr {$arrival - $previous_arrival}]
    if {$inst eq $previous_inst} {
      if {[regexp {^hold\d+$} $inst]} {
        set holds [expr {$holds + $step}]
        lappend buffers $inst
      } else {
        set cells [expr {$cells + $step}]
        incr depth
      }
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous_arrival $arrival
    set previous_inst $inst
  }
  dict create start $start_name kind $kind slack [ps [$end slack]] launch $launch capture $capture crpr $crpr \
    skew [expr {$capture + $crpr - $launch}] hold $hold uncertainty [expr {$required - $capture - $crpr - $hold}] \
    launch_delay $launch_delay wire $wire cells $cells holds $holds depth $depth buffers $buffers
}

# find the clock pin of a register or SRAM
proc clock_pin {inst_name} {
  if {![dict exists $::clock_pins $inst_name]} {
    foreach pin [get_pins -of_objects [get_cells [list $inst_name]]] {
      if {[get_property $pin is_register_clock]} { dict set ::clock_pins $inst_name $pin }
    }
    if {![dict exists $::clock_pins $inst_name]} { fail "no clock pin on $inst_name" }
  }
  return [dict get $::clock_pins $inst_name]
}
set clock_pins {}

# measure every endpoint and the ports with hold buffers
proc measure {stage} {
  set ends {}
  foreach end [worst_ends] {
    if {[$end check_role] ne "hold"} continue
    dict set ends [bare [get_full_name [$end pin]]] [path_terms $end]
  }
  if {[dict size $ends] == 0} { fail "no hold checks at stage $stage" }
  set ::ends($stage) $ends
  set ports {}
  dict for {port count} $::ports {
    set worst ""
    foreach end [find_timing_paths -from [get_ports [list $port]] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { fail "no hold path from port $port at stage $stage" }
    dict set ports $port [dict merge [path_terms $worst] [dict create end [bare [get_full_name [$worst pin]]]]]
  }
  set ::port_paths($stage) $ports
  set worst [tcl::mathfunc::min {*}[lmap {name terms} $ends { dict get $terms slack }]]
  say [format "stage %-9s %5d endpoints, worst hold slack %6.2f ps" $stage [dict size $ends] $worst]
}

# remove hold buffers by name
# Given no names, the command strips every buffer in the design, clock tree
# included, so the list is checked first and the count afterwards.
proc remove_hold_buffers {names} {
  if {[llength $names] == 0} { fail "empty list of hold buffers to remove" }
  foreach name $names {
    if {![dict exists $::insts $name] || ![regexp {^hold\d+$} $name]} { fail "$name is no hold buffer in the design" }
  }
  set before [llength [$::block getInsts]]
  set clock_buffers [llength [lmap inst [$::block getInsts] { if {![string match clk* [$inst getName]]} continue; set inst }]]
  remove_buffers $names
  set removed [expr {$before - [llength [$::block getInsts]]}]
  set clock_after [llength [lmap inst [$::block getInsts] { if {![string match clk* [$inst getName]]} continue; set inst }]]
  if {$removed != [llength $names] || $clock_after != $clock_buffers} {
    fail "removing [llength $names] hold buffers took $removed cells, clock cells $clock_buffers to $clock_after"
  }
  say "removed [llength $names] hold buffers"
}

# measure as built, on the estimate, and without the hold buffers
measure routed
set clock_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  get_property [get_pins [list [bare [$iterm getName /]]]] arrival_min_rise
}]
set clock_boundary [tcl::mathfunc::min {*}$clock_loads]
set latency [expr {[get_property $reference arrival_min_rise] - $clock_boundary}]
set clock_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  dict set clock_arrivals [bare [get_full_name $pin]] $arrivals
}
estimate_parasitics -placement
measure estimate
remove_hold_buffers [lmap {name class} $buffer_class { if {$class ne "shift"} continue; set name }]
estimate_parasitics -placement
measure no_shift
remove_hold_buffers [lmap {name class} $buffer_class { if {$class eq "shift"} continue; set name }]
estimate_parasitics -placement
measure no_hold
say "parasitics: routed is 6_final.spef, the others are placement estimates of every net"

# summarize a set of values
proc quantile {sorted fraction} {
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set weight [expr {$position - $low}]
  expr {(1 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}
proc spread {label values} {
  set sorted [lsort -real $values]
  if {[llength $sorted] == 0} {
    say [format "  %-26s none" $label]
    return
  }
  say [format "  %-26s n %5d min %7.1f q1 %7.1f median %7.1f q3 %7.1f max %7.1f" $label [llength $sorted] \
    [lindex $sorted 0] [quantile $sorted 0.25] [quantile $sorted 0.5] [quantile $sorted 0.75] [lindex $sorted end]]
  set bins {}
  foreach value $sorted { dict incr bins [expr {int(floor($value / 5.0)) * 5}] }
  say "  [string repeat { } 26] 5 ps bins: [join [lmap {low count} $bins { string cat $low: $count }] { }]"
}
proc values {rows columns name} {
  set at [lsearch -exact $columns $name]
  if {$at < 0} { fail "no column $name" }
  lmap row $rows { lindex $row $at }
}
proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

set margin $::env(HOLD_SLACK_MARGIN)
say "flow hold margin: $margin ps"

# report the shift links
say "A. shift links (fast corner; skew is capture less launch less the pessimism credit)"
set link_columns {endpoint launch hold_buffers other_buffers relation launch_clock capture_clock crpr skew hold uncertainty
  clock_to_q wire buffer_delay slack estimate_slack estimate_skew bare_clock_to_q bare_wire bare_hold bare_estimate_slack
  bare_slack anchored_slack tree_skew}
set rows {}
set relations {}
dict for {pin link} $links {
  set built [dict get $::ends(routed) $pin]
  set estimate [dict get $::ends(estimate) $pin]
  set bare_path [dict get $::ends(no_shift) $pin]
  if {[dict get $built start] ne [dict get $link launch]} { fail "$pin is timed from [dict get $built start]" }
  set relation [clock_relation [dict get $link launch] [dict get $link capture]]
  lassign [dict get $clock_arrivals [dict get $link launch]/CLK] launch_early launch_late
  lassign [dict get $clock_arrivals [dict get $link capture]/CLK] capture_early capture_late
  set tree_skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
  if {abs([dict get $built capture] - $capture_late) > 0.05} { fail "$pin captures at [dict get $built capture], not at its late clock" }

  # The unbuffered link takes the routed clocks and the estimated data path.
  set available [expr {[dict get $bare_path launch_delay] + [dict get $bare_path wire] + [dict get $bare_path cells]}]
  set required [expr {[dict get $bare_path hold] + [dict get $built uncertainty] + [dict get $built skew]}]
  set bare_slack [expr {$available - $required}]
  set anchored [expr {[dict get $built slack] + [dict get $bare_path slack] - [dict get $estimate slack]}]
  lappend rows [list $pin [dict get $link launch] [llength [dict get $link holds]] [dict get $link others] $relation \
    {*}[lmap key {launch capture crpr skew hold uncertainty launch_delay wire holds slack} { format %.3f [dict get $built $key] }] \
    [format %.3f [dict get $estimate slack]] [format %.3f [dict get $estimate skew]] \
    {*}[lmap key {launch_delay wire hold slack} { format %.3f [dict get $bare_path $key] }] \
    [format %.3f $bare_slack] [format %.3f $anchored] [format %.3f $tree_skew]]
  dict lappend relations $relation [list [dict get $built skew] $bare_slack [llength [dict get $link holds]] $tree_skew]
}
write_table links.tsv $link_columns $rows
foreach {label name} {"launch clock arrival" launch_clock "capture clock arrival" capture_clock "skew" skew
  "skew on the estimate" estimate_skew "tree skew, early-late mean" tree_skew "clock to QN, built" clock_to_q
  "clock to QN, unbuffered" bare_clock_to_q "SI hold, built" hold "SI hold, unbuffered" bare_hold "wire, built" wire
  "wire, unbuffered" bare_wire "slack, built" slack "slack, built, estimate" estimate_slack
  "slack, unbuffered" bare_slack "slack, unbuffered, anchored" anchored_slack} {
  spread $label [values $rows $link_columns $name]
}
spread "pessimism credit" [lmap crpr [values $rows $link_columns crpr] { expr {-$crpr} }]
spread "early-late spread kept" [lmap skew [values $rows $link_columns skew] tree [values $rows $link_columns tree_skew] {
  expr {$skew - $tree}
}]
spread "hold buffer delay" [lmap count [values $rows $link_columns hold_buffers] delay [values $rows $link_columns buffer_delay] {
  if {$count == 0} continue
  set delay
}]
spread "required margin" [lmap hold [values $rows $link_columns bare_hold] uncertainty [values $rows $link_columns uncertainty] \
  skew [values $rows $link_columns skew] { expr {$hold + $uncertainty + $margin + $skew} }]
spread "clock to QN + wire" [lmap delay [values $rows $link_columns bare_clock_to_q] wire [values $rows $link_columns bare_wire] {
  expr {$delay + $wire}
}]

# count the links by clock relation, in a fixed order
foreach relation {"same leaf" "same branch" "across branches"} {
  if {![dict exists $relations $relation]} continue
  set entries [dict get $relations $relation]
  set skews [lmap entry $entries { lindex $entry 0 }]
  set short [llength [lmap entry $entries { if {[lindex $entry 1] >= $margin} continue; set entry }]]
  set buffered [llength [lmap entry $entries { if {[lindex $entry 2] == 0} continue; set entry }]]
  set trees [lmap entry $entries { lindex $entry 3 }]
  say [format "  %-15s %5d links, median skew %5.1f ps (tree %5.1f), %5d short of %s ps unbuffered, %5d buffered" \
    $relation [llength $entries] [quantile [lsort -real $skews] 0.5] [quantile [lsort -real $trees] 0.5] $short $margin $buffered]
}

# count the paths that would need no buffer
proc margin_counts {slacks skews} {
  say "  needing no buffer by flow margin: measured skew / skew 0 / skew clipped at 0"
  foreach flow_margin {15 10 8 5 3 0} {
    set counts {0 0 0}
    foreach skew $skews slack $slacks {
      if {$slack >= $flow_margin} { lset counts 0 [expr {[lindex $counts 0] + 1}] }
      if {$slack + $skew >= $flow_margin} { lset counts 1 [expr {[lindex $counts 1] + 1}] }
      if {$slack + max($skew, 0) >= $flow_margin} { lset counts 2 [expr {[lindex $counts 2] + 1}] }
    }
    say [format "    margin %2d ps: %5d / %5d / %5d of %d" $flow_margin {*}$counts [llength $slacks]]
  }
}
set slacks [values $rows $link_columns bare_slack]
set skews [values $rows $link_columns skew]
margin_counts $slacks $skews
set early [lmap skew $skews slack $slacks { if {$skew > 0} continue; set slack }]
set spared [llength [lmap slack $early { if {$slack < $margin} continue; set slack }]]
say "  [llength $early] links with skew <= 0, $spared of them need no buffer at $margin ps"

# report the input ports
say "B. input ports with hold buffers (launched at $reference_name, minimum input delay left out)"
set rows {}
dict for {port count} $ports {
  set built [dict get $::port_paths(routed) $port]
  set estimate [dict get $::port_paths(estimate) $port]
  set bare_path [dict get $::port_paths(no_hold) $port]
  set anchored [expr {[dict get $built slack] + [dict get $bare_path slack] - [dict get $estimate slack]}]
  set path_delay [expr {[dict get $bare_path launch_delay] + [dict get $bare_path wire] + [dict get $bare_path cells]}]
  set required [expr {[dict get $bare_path hold] + [dict get $bare_path uncertainty] + [dict get $bare_path skew]}]
  lappend rows [list $port $count [dict get $bare_path end] [format %.3f [dict get $built launch_delay]] \
    [format %.3f [dict get $built slack]] [format %.3f $path_delay] [format %.3f $required] \
    [format %.3f [dict get $bare_path slack]] [format %.3f $anchored] [format %.3f [expr {$margin - $anchored}]] \
    [format %.3f [expr {-$anchored}]] [format %.3f [dict get $built launch]] [format %.3f [dict get $built skew]] \
    [format %.3f [dict get $bare_path hold]]]
}
set port_columns {port hold_buffers end drive slack bare_path_delay bare_required bare_estimate_slack bare_slack
  delay_for_margin delay_for_zero reference_arrival skew bare_hold}
write_table ports.tsv $port_columns $rows
foreach {label name} {"buffers per port" hold_buffers "drive at the port" drive "slack, built" slack
  "path delay, unbuffered" bare_path_delay "skew from the reference" skew "hold, unbuffered" bare_hold
  "required hold, unbuffered" bare_required "slack, unbuffered" bare_slack
  "input delay for the margin" delay_for_margin "input delay for 0 ps" delay_for_zero} {
  spread $label [values $rows $port_columns $name]
}

# report the register paths behind the other hold buffers
# An endpoint is taken when its routed path runs through one of these
# buffers or when it falls short of the margin without them, and its
# unbuffered path starts at a register or an SRAM.
say "C. register and SRAM endpoints behind the other hold buffers"
set rows {}
set served {}
dict for {pin built} $::ends(routed) {
  if {[dict exists $links $pin]} continue
  set bare_path [dict get $::ends(no_hold) $pin]
  if {[dict get $bare_path kind] eq "port"} continue
  set estimate [dict get $::ends(estimate) $pin]
  set anchored [expr {[dict get $built slack] + [dict get $bare_path slack] - [dict get $estimate slack]}]
  set buffers [lmap name [dict get $built buffers] { if {[dict get $buffer_class $name] eq "shift"} continue; set name }]
  if {[llength $buffers] == 0 && $anchored >= $margin} continue
  set end_inst [regsub {/[^/]*$} $pin {}]
  set end_kind [expr {[is_sram [inst_of $end_inst]] ? "sram" : [regsub {.*/} $pin {}]}]
  foreach name $buffers { dict set served [dict get $buffer_class $name] [expr {$end_kind eq "sram" ? "SRAM" : "register"}] $name 1 }
  set relation [clock_relation [dict get $bare_path start] $end_inst]
  lassign [dict get $clock_arrivals [bare [get_full_name [clock_pin [dict get $bare_path start]]]]] launch_early launch_late
  lassign [dict get $clock_arrivals [bare [get_full_name [clock_pin $end_inst]]]] capture_early capture_late
  set tree_skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
  lappend rows [list $pin $end_kind [dict get $bare_path kind] $relation [dict get $bare_path depth] [llength $buffers] \
    {*}[lmap key {skew hold uncertainty launch_delay wire cells slack} { format %.3f [dict get $bare_path $key] }] \
    [format %.3f [dict get $built slack]] [format %.3f [dict get $built skew]] [format %.3f $anchored] \
    [format %.3f $tree_skew] [expr {[dict get $bare_path start] eq [dict get $built start]}]]
}
if {[llength $rows] == 0} { fail "no register endpoints behind the other hold buffers" }
dict for {class kinds} $served {
  dict for {end_kind names} $kinds {
    say "  [dict size $names] of the [dict get $classes $class] $class hold buffers lie on routed paths to $end_kind pins"
  }
}
set path_columns {endpoint end_kind start_kind relation depth hold_buffers bare_skew bare_hold uncertainty bare_launch_delay
  bare_wire bare_cells bare_estimate_slack slack skew bare_slack tree_skew same_start}
write_table register_paths.tsv $path_columns $rows
set groups {}
foreach row $rows {
  lassign $row pin end_kind start_kind relation depth
  set depth_class [expr {$depth == 0 ? "direct" : ($depth <= 2 ? "1-2 cells" : "3+ cells")}]
  dict lappend groups [format "%-5s %-8s %-15s %-9s" $end_kind $start_kind $relation $depth_class] $row
}
say "  end   start    clock           logic         n short bufs  skew  tree  hold launch  wire cells  slack (medians, unbuffered)"
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set short [llength [lmap slack [values $members $path_columns bare_slack] { if {$slack >= $margin} continue; set slack }]]
  set buffers [tcl::mathop::+ {*}[values $members $path_columns hold_buffers]]
  set medians [lmap name {skew tree_skew bare_hold bare_launch_delay bare_wire bare_cells bare_slack} {
    quantile [lsort -real [values $members $path_columns $name]] 0.5
  }]
  say [format "  %s %5d %5d %4d %5.1f %5.1f %5.1f %6.1f %5.1f %5.1f %6.1f" $group [llength $members] $short $buffers {*}$medians]
}
foreach {label name} {"skew, routed" skew "tree skew, early-late mean" tree_skew "skew, unbuffered estimate" bare_skew
  "hold, unbuffered" bare_hold "launch delay, unbuffered" bare_launch_delay "wire, unbuffered" bare_wire
  "logic, unbuffered" bare_cells "slack, built" slack "slack, unbuffered" bare_slack} {
  spread $label [values $rows $path_columns $name]
}
margin_counts [values $rows $path_columns bare_slack] [values $rows $path_columns skew]
say "  [llength [lmap row $rows { if {[lindex $row end]} continue; set row }]] endpoints start elsewhere once unbuffered"

# collect the other sessions
foreach {job log} $jobs {
  if {[catch {close $job} message]} { fail "session failed, see $log" }
}
say "sign-off and top sessions finished"

# compare the top's arrivals with the partition's needs
# An arrival at a pin stands for an input delay smaller by the partition's
# clock latency to its reference register and by the drive that its
# constraints model at the port.
say "B. earliest arrivals at the partitions' inputs at the top (fast corner, top flow parasitics)"
say [format "  partition clock latency to its reference register: %.1f ps" $latency]
set top_rows [read_table top_pins.tsv]
spread "arrival less clk pin arrival" [lmap row $top_rows { dict get $row relative }]
spread "  from top registers" [lmap row $top_rows { if {![string match */* [dict get $row startpoint]]} continue; dict get $row relative }]
spread "  from top ports" [lmap row $top_rows { if {[string match */* [dict get $row startpoint]]} continue; dict get $row relative }]
spread "top hold slack at the pin" [lmap row $top_rows { dict get $row slack }]
set equivalents {}
set port_rows [read_table ports.tsv]
set met 0
set compared 0
set headroom {}
foreach row $port_rows {
  set port [dict get $row port]
  set relative {}
  foreach top_row $top_rows {
    if {[dict get $top_row pin] eq $port} { lappend relative [dict get $top_row relative] }
  }
  if {[llength $relative] == 0} continue
  set equivalent [expr {[tcl::mathfunc::min {*}$relative] - $latency - [dict get $row drive]}]
  lappend equivalents $equivalent
  lappend headroom [expr {$equivalent - [dict get $row delay_for_margin]}]
  incr compared
  if {$equivalent >= [dict get $row delay_for_margin]} { incr met }
}
spread "equivalent min input delay" $equivalents
spread "headroom over the need" $headroom
say "  $met of $compared buffered ports get the input delay that would spare their buffers at $margin ps"

# compare the flow with sign-off
proc end_class {pin terms} {
  set inst [regsub {/[^/]*$} $pin {}]
  if {[dict exists $::insts $inst] && [is_sram [inst_of $inst]]} { return sram }
  if {[dict get $terms kind] eq "port"} { return port }
  if {[string match "*/SI" $pin]} { return shift }
  return other
}
say "D. flow (routed SPEF, flow SDC) less sign-off (FF.spef, effective.sdc), per endpoint, ps"
set rows {}
dict for {pin terms} $::ends(routed) {
  lappend rows [list $pin [end_class $pin $terms] [format %.3f [dict get $terms slack]] \
    [format %.3f [dict get [dict get $::ends(estimate) $pin] slack]]]
}
write_table endpoints.tsv {endpoint class slack estimate_slack} $rows
say "  differences as mean / min / max / 99th percentile over the worst 200 of each view or all"
say "  margin is what each view needs for sign-off to read +3 ps"
say "  class  mode  set       n   routed less sign-off          estimate less sign-off    sign-off worst  margin routed / estimate"
proc differences {members at} {
  set sorted [lsort -real [lmap pair $members { expr {[lindex $pair $at] - [lindex $pair 1]} }]]
  list [mean $sorted] [lindex $sorted 0] [lindex $sorted end] [quantile $sorted 0.99]
}
foreach mode {func shift} {
  set signoff {}
  foreach row [read_table signoff_$mode.tsv] {
    if {[dict get $row role] eq "hold"} { dict set signoff [dict get $row endpoint] [dict get $row slack] }
  }
  set worst [lindex [lsort -real -stride 2 -index 1 $signoff] 1]
  say [format "  sign-off %s: %d hold endpoints, worst %.2f ps" $mode [dict size $signoff] $worst]
  foreach class {shift port other sram} {
    set pairs {}
    foreach row $rows {
      lassign $row pin row_class slack estimate_slack
      if {$row_class ne $class || ![dict exists $signoff $pin]} continue
      lappend pairs [list $slack [dict get $signoff $pin] $estimate_slack]
    }
    if {[llength $pairs] == 0} {
      say [format "  %-6s %-5s no common endpoints" $class $mode]
      continue
    }
    set by_routed [lsort -real -index 0 $pairs]
    set by_estimate [lsort -real -index 2 $pairs]
    set sets [list worst [lrange $by_routed 0 199] [lrange $by_estimate 0 199] all $pairs $pairs]
    foreach {set_name members estimate_members} $sets {
      set routed [differences $members 0]
      set estimate [differences $estimate_members 2]
      set worst_signoff [tcl::mathfunc::min {*}[lmap pair $members { lindex $pair 1 }]]
      say [format "  %-6s %-5s %-5s %5d %6.2f %6.2f %6.2f %6.2f   %6.2f %6.2f %6.2f %6.2f   %7.2f   %6.2f / %6.2f" \
        $class $mode $set_name [llength $members] {*}$routed {*}$estimate $worst_signoff \
        [expr {3 + [lindex $routed 2]}] [expr {3 + [lindex $estimate 2]}]]
    }
  }
}
say "done, tables in $out_dir"
