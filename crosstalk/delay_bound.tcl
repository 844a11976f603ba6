# Delay bound of one routed level

set level $::env(XTALK_LEVEL)
set mode $::env(XTALK_MODE)
set corner $::env(XTALK_CORNER)
set kind $::env(XTALK_KIND)
set tag "$level $mode $corner $kind"
set start [clock seconds]

proc say {text} {
  puts "delay: [expr {[clock seconds] - $::start}] s: $text"
}

proc stop {text} {
  puts "delay: FAIL $::tag: $text"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty $path"
  }
  return $path
}

switch $corner {
  slow { set process SS; set check max; set check_name setup }
  fast { set process FF; set check min; set check_name hold }
  default { stop "unknown corner $corner" }
}

# read the corner's libraries
sta::suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      stop "[llength $found] libraries for $group $threshold $process"
    }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} {
  read_liberty [need_file $lib_dir/$sram.lib]
}
if {$level eq "ifu_top"} {
  read_liberty [need_file $::env(XTALK_PARTITION_LIB)]
}

# link the sign-off netlist
read_verilog [need_file $::env(XTALK_NETLIST)]
link_design $level

# read the parasitics
# A bound reads the late parasitics for the late paths and the early ones
# for the early paths, clock paths included.
if {$kind eq "bound"} {
  read_spef -max [need_file $::env(XTALK_SPEF_LATE)]
  read_spef -min [need_file $::env(XTALK_SPEF_EARLY)]
  say "read late $::env(XTALK_SPEF_LATE) and early $::env(XTALK_SPEF_EARLY)"
} else {
  read_spef [need_file $::env(XTALK_SPEF)]
  say "read $::env(XTALK_SPEF) with every coupling grounded"
}

# read sign-off's constraints of this mode and corner
# They are written in nanoseconds, and the reports here are in picoseconds.
set_cmd_units -time ns -capacitance fF -resistance kohm
if {[catch {read_sdc [need_file $::env(XTALK_SDC)]} error]} {
  stop "reading $::env(XTALK_SDC): $error"
}
set_cmd_units -time ps -capacitance fF -resistance kohm
say "read $::env(XTALK_SDC)"

# move the shift constant from scan_en to the scan flops
# A clock gate whose SE is held at 1 passes no clock edge, so the flops' SE
# pins are held instead and the clock gates stay free.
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

# check that every driven net has parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "unparsed annotation report: [string range $annotation 0 200]"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
say "$unannotated drivers without parasitics, [expr {[info exists partial] ? $partial : 0}] partly without"

# sort a path into its net group
# A path through an interface net takes that net's group, and any other
# path takes its endpoint's class.
proc path_group {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    lappend names [lindex [split $name /] end]
  }
  foreach name $names {
    if {[string match lb_* $name]} { return lb }
  }
  foreach name $names {
    if {[string match pk_* $name]} { return pk }
  }
  foreach name $names {
    if {[string match rd_* $name] || [string match cfg_* $name]} { return rd_cfg }
  }
  set endpoint [get_property $path_end endpoint]
  set end_name [get_full_name $endpoint]
  set start_name [get_full_name [get_property $path_end startpoint]]
  if {[regexp {/(RESETN|SETN)$} $end_name] || [string match *rst* $start_name]} { return reset }
  if {$::mode eq "shift" || [regexp {/(SI|SE)$} $end_name] || [string match scan_* $start_name]} { return scan }
  if {[regexp {/ENA$} $end_name]} { return clock }
  return other
}

# judge every endpoint
set groups {lb pk rd_cfg clock scan reset other}
foreach group $groups {
  dict set summary $group [list none 0.0 0]
}
set failing_ends [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set total 0.0
foreach path_end $failing_ends {
  set slack [get_property $path_end slack]
  set total [expr {$total + $slack}]
  set group [path_group $path_end]
  lassign [dict get $summary $group] worst group_total count
  if {$worst eq "none" || $slack < $worst} { set worst $slack }
  dict set summary $group [list $worst [expr {$group_total + $slack}] [incr count]]
}

# take the worst path of each group that passes
set worst_ends [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_ends] == 0} {
  stop "no constrained path"
}
set worst [get_property [lindex $worst_ends 0] slack]
foreach path_end $worst_ends {
  set group [path_group $path_end]
  lassign [dict get $summary $group] group_worst group_total count
  if {$group_worst eq "none"} {
    dict set summary $group [list [get_property $path_end slack] $group_total $count]
  }
}

# collect the nets of the ten worst paths
# Each search frees the path ends of the one before, so they are read now.
set path_nets {}
foreach path_end [lrange $worst_ends 0 9] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} { lappend path_nets [get_full_name $net] }
  }
}


# report the worst paths of each group, worst first
report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins} -digits 1

# report the clock skew
if {$check eq "max"} {
  with_output_to_variable skew_report { report_clock_skew -setup -digits 1 }
} else {
  with_output_to_variable skew_report { report_clock_skew -hold -digits 1 }
}
puts $skew_report
if {![regexp "(-?\[0-9.\]+) $check_name skew" $skew_report -> skew]} {
  stop "no $check_name skew in the skew report"
}

# name the nets of the worst paths
# The victims' coupling, share and largest aggressors come from the table
# that the bound's parasitics were written with.
set victims {}
if {$kind eq "bound"} {
  set stream [open [need_file $::env(XTALK_VICTIMS)]]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set victims [string map {\\ {}} [lindex $fields 0]] $fields
  }
  close $stream
}
set worst_nets {}
foreach name $path_nets {
  if {[dict exists $victims $name] && ![dict exists $worst_nets $name]} {
    dict set worst_nets $name [dict get $victims $name]
  }
}
set ranked [lsort -real -decreasing -index 5 [lmap {name fields} $worst_nets {
  lassign $fields net ground coupling outside share faster late early aggressors
  list $name $ground $coupling $outside $share [expr {$late - $ground - $coupling - $outside}] $aggressors
}]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry name ground coupling outside share added aggressors
  say [format "victim %s: ground %.2f fF, coupling %.2f fF, outside %.2f fF, share %.2f, %.2f fF added late, aggressors %s" \
    $name $ground $coupling $outside $share $added $aggressors]
}

# write the edges of every net at its driver
# A net's edge is its fastest transition, rising or falling, at its driver.
if {[info exists ::env(XTALK_SLEWS_OUT)]} {
  set stream [open $::env(XTALK_SLEWS_OUT) w]
  puts $stream "net\tslew_ps"
  set written 0
  foreach net [get_nets -hierarchical *] {
    set fastest ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      foreach property {slew_min_rise slew_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && ($fastest eq "" || $value < $fastest)} { set fastest $value }
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      foreach property {slew_min_rise slew_min_fall} {
        set value [get_property $port $property]
        if {[string is double -strict $value] && ($fastest eq "" || $value < $fastest)} { set fastest $value }
      }
    }
    if {$fastest ne ""} {
      puts $stream "[get_full_name $net]\t[format %.2f $fastest]"
      incr written
    }
  }
  close $stream
  say "wrote the edges of $written nets to $::env(XTALK_SLEWS_OUT)"
}

# write the switching windows of every net
# A window spans the earliest to the latest arrival of each edge over the
# net's pins, widened by its slowest transition. A net held by case analysis
# never switches, and a net without arrivals may switch at any time.
if {[info exists ::env(XTALK_WINDOWS_OUT)]} {
  set stream [open $::env(XTALK_WINDOWS_OUT) w]
  puts $stream "net\tclock\tperiod_ps\tstate\trise_min\trise_max\tfall_min\tfall_max\tslew_ps"
  set counts [dict create timed 0 constant 0 untimed 0]
  foreach net [get_nets -hierarchical *] {
    set pins [get_pins -quiet -of_objects $net]
    set state untimed
    set clocks {}
    set window [dict create rise_min "" rise_max "" fall_min "" fall_max ""]
    set slowest 0.0
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set state constant
        break
      }
      foreach clock [concat [get_property $pin clocks] [get_property $pin clock_domains]] {
        if {$clock ni {"" NULL}} { lappend clocks [get_property $clock name] }
      }
      foreach {key property pick} {rise_min arrival_min_rise min rise_max arrival_max_rise max \
        fall_min arrival_min_fall min fall_max arrival_max_fall max} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} continue
        set state timed
        set old [dict get $window $key]
        if {$old eq "" || ($pick eq "min" ? $value < $old : $value > $old)} { dict set window $key $value }
      }
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $slowest && $value < 1e6} { set slowest $value }
      }
    }
    set clocks [lsort -unique $clocks]
    set period 0
    if {[llength $clocks] == 1} {
      set period [get_property [get_clocks [lindex $clocks 0]] period]
    }
    dict incr counts $state
    puts $stream [join [list [get_full_name $net] [join $clocks ,] [format %.1f $period] $state \
      {*}[lmap key {rise_min rise_max fall_min fall_max} {
        set value [dict get $window $key]
        expr {$value eq "" ? "" : [format %.1f $value]}
      }] [format %.1f $slowest]] \t]
  }
  close $stream
  say "wrote the windows of [dict get $counts timed] timed, [dict get $counts constant] constant and\
    [dict get $counts untimed] untimed nets to $::env(XTALK_WINDOWS_OUT)"
}

# write the result table
set stream [open $::env(XTALK_RESULT) w]
puts $stream "level\tmode\tcorner\tkind\tcheck\tgroup\twns_ps\ttns_ps\tfailing"
puts $stream [format "%s\t%s\t%s\t%s\t%s\tall\t%.1f\t%.1f\t%d" $level $mode $corner $kind $check_name $worst $total \
  [llength $failing_ends]]
foreach group $groups {
  lassign [dict get $summary $group] group_worst group_total count
  if {$group_worst ne "none"} { set group_worst [format %.1f $group_worst] }
  puts $stream [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%d" $level $mode $corner $kind $check_name $group \
    $group_worst $group_total $count]
}
puts $stream [format "%s\t%s\t%s\t%s\t%s\tskew\t%.1f\t0.0\t0" $level $mode $corner $kind $check_name $skew]
close $stream
say [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %s skew %.1f ps" $check_name $worst $total \
  [llength $failing_ends] $check_name $skew]
exit 0
