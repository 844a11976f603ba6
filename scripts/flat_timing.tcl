# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set failures {}
set start [clock seconds]

proc say {text} {
  puts "flat: [expr {[clock seconds] - $::start}] s: $text"
}

proc fail {text} {
  global failures
  lappend failures $text
  say "error: $text"
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "flat: FAIL $::mode $::corner: missing $path"
    exit 1
  }
  return $path
}

# pick the corner
switch $corner {
  slow { set process SS; set check max; set check_name setup }
  fast { set process FF; set check min; set check_name hold }
  default { puts "flat: FAIL: unknown corner $corner"; exit 1 }
}
say "mode $mode, $corner corner ($process), $check_name"

# read the libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "flat: FAIL $mode $corner: [llength $found] libraries for $group $threshold $process"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
# The fakeram7 views are typical only and serve every corner.
foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} {
  read_liberty [need_file $lib_dir/$sram.lib]
}

# link both levels flat
read_verilog [need_file $::env(FLAT_THREAD_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
link_design ifu_top
say "linked ifu_top with ifu_thread from $::env(FLAT_THREAD_NETLIST)"

# check that every cell has a timing view
# Fill, decap and tap cells have no Liberty and are left as black boxes.
set physical 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[$instance liberty_cell] ne "NULL"} continue
  set master [get_property $instance ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ($master)"
  }
}
say "$physical fill and tap cells without timing, [llength $unlinked] other cells without timing"
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells have no timing view, such as [lindex $unlinked 0]"
}
set threads [get_cells u_thread*]
if {[llength $threads] != 4} {
  fail "found [llength $threads] partition instances, expected 4"
}

# read the parasitics, the partition's once for each copy
# With early parasitics given as well, the main ones serve the late paths
# and the early ones the early paths.
set thread_spef [need_file $::env(FLAT_THREAD_SPEF)]
set top_spef [need_file $::env(FLAT_TOP_SPEF)]
if {[info exists ::env(FLAT_THREAD_SPEF_EARLY)] || [info exists ::env(FLAT_TOP_SPEF_EARLY)]} {
  set thread_early [need_file $::env(FLAT_THREAD_SPEF_EARLY)]
  set top_early [need_file $::env(FLAT_TOP_SPEF_EARLY)]
  foreach thread [lsort [lmap instance $threads {get_full_name $instance}]] {
    read_spef -max -path $thread $thread_spef
    read_spef -min -path $thread $thread_early
    say "read late $thread_spef and early $thread_early for $thread"
  }
  read_spef -max $top_spef
  read_spef -min $top_early
  say "read late $top_spef and early $top_early for ifu_top"
} else {
  foreach thread [lsort [lmap instance $threads {get_full_name $instance}]] {
    read_spef -path $thread $thread_spef
    say "read $thread_spef for $thread"
  }
  read_spef $top_spef
  say "read $top_spef for ifu_top"
}

# count driven nets without parasitics
# A driver whose net has no load, such as an unused SRAM output bit, needs no
# parasitics. The top's SPEF ends a net at a partition pin and the partition's
# SPEF starts there, so a load across a partition pin is listed as missing from
# the driver's network. Such loads are counted apart.
proc level_of {name} {
  if {[regexp {^(u_thread\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set crossing 0
set section ""
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {[string trim $line] eq ""} continue
  if {$section eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
    fail "unparsed line in the annotation report: $line"
    continue
  }
  if {$section eq "partial"} {
    if {[string length $indent] == 1} {
      set driver $name
    } elseif {[level_of $name] ne [level_of $driver]} {
      incr crossing
    } else {
      lappend missing "$driver to $name"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unknown pin in the annotation report: $name"
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
set allowed 10
say "$crossing loads across partition pins, [llength $missing] other loaded nets without parasitics (at most $allowed allowed)"
if {[llength $missing] > $allowed} {
  fail "[llength $missing] loaded nets have no parasitics, such as [lindex $missing 0]"
}

# take each port budget's reference from the top's own registers
# At the top's sign-off the partitions and SRAMs are macros, so the mean clock
# arrival counts the top's registers alone. Flat, the SDC's at_mean_arrival
# would count every partition flop and SRAM too, so the SDC is read with its
# calls sent here instead. The register nearest the mean is chosen, ties by
# name, as at sign-off.
proc top_arrival_reference {clock_name} {
  global references
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_thread* $name] || [get_property [$pin instance] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {max(abs($early), abs($late)) > 1e6} continue
    lappend arrivals [list $name $pin [expr {($early + $late) / 2}]]
  }
  if {[llength $arrivals] == 0} {
    error "no top register has an arrival of $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 2}]] / [llength $arrivals]}]
  set ranked [lmap arrival $arrivals {list [expr {abs([lindex $arrival 2] - $mean)}] {*}$arrival}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin arrival
  dict set references $clock_name $name
  say [format "%s reference %s at %.2f ps, mean %.2f ps over %d top registers" \
    $clock_name $name $arrival $mean [llength $arrivals]]
  return [list -clock $clock_name -reference_pin $pin]
}

# read the mode's constraints on the built clock tree
# The layout flow's switch that frees scan_en must be off here, so that func holds it at 0.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
set sdc [need_file $project/constraints/ifu_top.$mode.sdc]
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
if {[regexp {\mmean_clock_arrival\M} $sdc_text]} {
  puts "flat: FAIL $mode $corner: $sdc uses mean_clock_arrival, which counts the partitions' flops"
  exit 1
}
set calls [regsub -all {\mat_mean_arrival\M} $sdc_text top_arrival_reference sdc_text]
set stream [file tempfile flat_sdc flat_timing.sdc]
puts -nonewline $stream $sdc_text
close $stream
set references {}
set sdc_status [catch {read_sdc $flat_sdc} sdc_error]
file delete $flat_sdc
if {$sdc_status} {
  puts "flat: FAIL $mode $corner: reading $sdc: $sdc_error"
  exit 1
}
set_propagated_clock [all_clocks]
say "read constraints/ifu_top.$mode.sdc, port budgets referred to the top's registers"
if {$calls == 0 || [dict size $references] == 0} {
  fail "no port budget reference was taken from the top's registers ($calls at_mean_arrival calls in $sdc)"
}

# hold each reference to sign-off's
# Sign-off's own constraints of the top at this mode and corner name the
# register that each clock's port budgets count from. In this session the
# chosen register's clock must arrive within 1 ps of that register's, or the
# port paths are judged against another budget than sign-off's.
set signoff_sdc [need_file $::env(FLAT_SIGNOFF_SDC)]
set stream [open $signoff_sdc]
set signoff_refs {}
foreach line [split [read $stream] \n] {
  if {![regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> ref_clock ref_pin]} continue
  if {[dict exists $signoff_refs $ref_clock] && [dict get $signoff_refs $ref_clock] ne $ref_pin} {
    close $stream
    fail "$signoff_sdc names two reference pins for $ref_clock"
  }
  dict set signoff_refs $ref_clock $ref_pin
}
close $stream
proc mean_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { fail "no pin $pin_name in the flat design" }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}
dict for {clock_name name} $references {
  if {![dict exists $signoff_refs $clock_name]} {
    fail "sign-off's constraints $signoff_sdc name no reference pin for $clock_name"
  }
  set chosen [mean_arrival $name]
  set theirs [mean_arrival [dict get $signoff_refs $clock_name]]
  set gap [expr {$chosen - $theirs}]
  say [format "%s reference %s at %.2f ps, sign-off's %s at %.2f ps here, %+.2f ps apart" \
    $clock_name $name $chosen [dict get $signoff_refs $clock_name] $theirs $gap]
  if {abs($gap) > 1.0} {
    fail [format "%s reference %s arrives %+.2f ps from sign-off's reference %s, more than 1.00" \
      $clock_name $name $gap [dict get $signoff_refs $clock_name]]
  }
}

# move the shift constant from scan_en to the scan flops
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which leaves every gated register untimed in shift. Holding the flops' SE
# pins instead keeps the shift paths and frees the clock gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  say "scan_en held at 1 on [llength $scan_enables] scan flops instead of the port"
}

# count the endpoints without a constraint
# In shift the clock gates' SE pins are left free on purpose and carry no
# constraint, so they are counted apart.
with_output_to_variable unconstrained_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set free_gates 0
foreach line [split $unconstrained_report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unconstrained $name
  } elseif {$mode eq "shift" && [string match */SE $name] && [string match ICG* [get_property [$pin instance] ref_name]]} {
    incr free_gates
  } else {
    lappend unconstrained $name
  }
}
say "[llength $unconstrained] unconstrained endpoints, $free_gates free clock gate enables"
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] endpoints have no constraint, such as [lindex $unconstrained 0]"
}

# collect the path ends, SRAMs included
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
say "[llength $starts] launching and [llength $ends] capturing pins, [llength $srams] SRAMs"

# judge the register paths
report_checks -path_delay $check -from $starts -to $ends -group_path_count 3 -fields {slew cap input_pins} -digits 1
set failing_ends [find_timing_paths -path_delay $check -from $starts -to $ends -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1]
set failing [llength $failing_ends]
set total 0.0
foreach path_end $failing_ends {
  set total [expr {$total + [get_property $path_end slack]}]
}
set worst_ends [find_timing_paths -path_delay $check -from $starts -to $ends -sort_by_slack]
set worst none
if {[llength $worst_ends] > 0} {
  set worst [format %.1f [get_property [lindex $worst_ends 0] slack]]
}

# report register paths across the partition boundary
set boundary [get_pins -quiet u_thread*/*]
say "worst register paths across the [llength $boundary] partition pins"
set boundary_ends [find_timing_paths -path_delay $check -from $starts -through $boundary -to $ends \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set boundary_worst none
if {[llength $boundary_ends] > 0} {
  set boundary_worst [format %.1f [get_property [lindex $boundary_ends 0] slack]]
}
sta::report_path_ends $boundary_ends

# judge the port paths
# Each search frees the path ends of the one before, so each is read at once.
say "worst port paths"
set port_worst none
set port_total 0.0
set port_failing {}
foreach side {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
  foreach path_end [find_timing_paths -path_delay $check $side $ports -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$endpoint ni $port_failing} {
      lappend port_failing $endpoint
      set port_total [expr {$port_total + [get_property $path_end slack]}]
    }
  }
  set port_ends [find_timing_paths -path_delay $check $side $ports -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path_end $port_ends {
    set slack [get_property $path_end slack]
    if {$port_worst eq "none" || $slack < $port_worst} {
      set port_worst [format %.1f $slack]
    }
  }
  sta::report_path_ends $port_ends
}

# report the paths through the pins that FLAT_THROUGH names
# Each pin must carry a timed path, or the report is missing.
if {[info exists ::env(FLAT_THROUGH)]} {
  foreach name $::env(FLAT_THROUGH) {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      fail "no pin $name to report paths through"
      continue
    }
    set path_ends [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      fail "no timed path through $name"
      continue
    }
    say [format "worst path through %s: %.1f ps" $name [get_property [lindex $path_ends 0] slack]]
    sta::report_path_ends $path_ends
  }
}

# print the summary
if {$worst eq "none"} {
  fail "no constrained register path"
} elseif {$worst < 0} {
  fail "negative $check_name slack on $failing register paths"
}
if {$boundary_worst eq "none"} {
  fail "no timed register path across the partition boundary"
}
if {$port_worst eq "none"} {
  fail "no constrained port path"
} elseif {$port_worst < 0} {
  fail "negative $check_name slack on [llength $port_failing] port paths, such as [lindex $port_failing 0]"
}
puts [format "flat: %s %s %s: WNS %s ps, TNS %.1f ps, %d failing endpoints, boundary worst %s ps" \
  $mode $corner $check_name $worst $total $failing $boundary_worst]
puts [format "flat: %s %s %s: ports WNS %s ps, TNS %.1f ps, %d failing endpoints" \
  $mode $corner $check_name $port_worst $port_total [llength $port_failing]]

if {[llength $failures] > 0} {
  puts "flat: FAIL $mode $corner: [join $failures {; }]"
  exit 1
}
puts "flat: PASS $mode $corner"
exit 0
