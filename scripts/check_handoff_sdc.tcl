# Stand-alone timing of a hand-off level

package require json

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE_PS)] ? $::env(HANDOFF_TOLERANCE_PS) : 1.0}]

proc say {text} {
  puts "handoff-check: $::level $::mode $::corner: $text"
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

# run a command and fail on any message it prints
proc quiet {what command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code != 0} {
    fail "$what: $result"
  }
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error|not found} $line]} {
      fail "$what: $line"
    }
  }
}

# pick the corner
switch $corner {
  slow { set process SS; set check max; set side setup }
  fast { set process FF; set check min; set side hold }
  default { fail "unknown corner" }
}
say "$side at $process"

# read the libraries
# The kit's timing groups on output pins are known and harmless.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] libraries for $group $threshold $process"
    }
    quiet "reading [lindex $found 0]" [list read_liberty [lindex $found 0]]
  }
}
foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} {
  quiet "reading $sram" [list read_liberty [need_file $lib_dir/$sram.lib]]
}
foreach lib [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : ""}] {
  quiet "reading $lib" [list read_liberty [need_file $lib]]
  say "read $lib"
}

# link the netlist
set netlist [need_file $::env(HANDOFF_NETLIST)]
quiet "reading $netlist" [list read_verilog $netlist]
quiet "linking $level" [list link_design $level]
say "linked $netlist"

# check that every cell has a timing view
# Fill, decap and tap cells have no Liberty.
set physical 0
foreach instance [get_cells *] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set master [get_property $instance ref_name]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    fail "[get_full_name $instance] ($master) has no timing view"
  }
  incr physical
}
say "[llength [get_cells *]] cells, $physical of them fill and taps"

# read the parasitics
set spef [need_file $views/${level}_$corner.spef]
quiet "reading $spef" [list read_spef $spef]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set drivers 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr listed $count
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr drivers
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    fail "the loaded net of $name has no parasitics"
  }
}
if {$drivers != $listed} {
  fail "read $drivers of the $listed drivers that the annotation report lists"
}
say "read $spef, $drivers drivers without a load have no parasitics"

# read the constraints
set sdc [need_file $views/$level.$mode.sdc]
quiet "reading $sdc" [list read_sdc $sdc]
say "read $sdc"

# count the endpoints without a constraint
# In shift the clock gates' SE pins are left free below, so they are counted
# apart.
proc unconstrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set loose {}
  set gates 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match */SE $name] && [string match ICG* [get_property [$pin instance] ref_name]]} {
      incr gates
    } else {
      lappend loose $name
    }
  }
  return [list $loose $gates]
}

# move the shift constant from scan_en to the scan flops
# The kit's clock gates pass no clock edge in this timer while SE is held at 1,
# which leaves every gated register and SRAM untimed in shift, the reference
# register among them. Holding the scan flops' SE pins and the partitions' own
# scan_en pins instead keeps the shift paths and frees the clock gates.
if {$mode eq "shift"} {
  lassign [unconstrained] loose gates
  say "[llength $loose] unconstrained endpoints with scan_en held at its port"
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -quiet */scan_en]
  set blocks [llength $scan_enables]
  foreach pin [get_pins */SE] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  say "scan_en held at 1 on [expr {[llength $scan_enables] - $blocks}] scan flops and $blocks partitions instead"
}
lassign [unconstrained] loose gates
say "[llength $loose] unconstrained endpoints, $gates free clock gate enables"
if {[llength $loose] > 0} {
  fail "[llength $loose] endpoints have no constraint, such as [lindex $loose 0]"
}

# find the worst path
set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  fail "no constrained path"
}
set worst [lindex $ends 0]
set slack [get_property $worst slack]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
report_checks -path_delay $check -fields {slew cap input_pins} -digits 2
say [format "worst %s %.2f ps, %s to %s" $side $slack $start $end]

# list the five worst endpoints of each path group
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format summary -digits 2

# the reference registers' distance from the mean clock arrival
# Sign-off picks a reference register at each corner alone, right at the
# mean, and these constraints pick one for both corners, which the hand-off
# constraints name with its distance from the mean at each corner, in ps to
# one decimal (slow, then fast). A port path moves by up to that distance.
set handle [open $sdc]
set sdc_lines [split [read $handle] \n]
close $handle
set offset -1.0
foreach line $sdc_lines {
  if {![regexp {^#\s+(\w+)\s+(\S+/CLK)\s+([-+][0-9.]+)\s+([-+][0-9.]+)\s*$} $line -> ref_clock ref_pin at_slow at_fast]} {
    continue
  }
  set distance [expr {abs($corner eq "slow" ? $at_slow : $at_fast)}]
  say [format "reference of %s: %s, %.1f ps from the mean at this corner" $ref_clock $ref_pin $distance]
  if {$distance > $offset} {
    set offset $distance
  }
}
if {$offset < 0} {
  fail "no reference register with its distance from the mean in $sdc"
}

# compare with sign-off
# Sign-off reports setup, output and recovery checks apart, and hold,
# output hold and removal, so the least of each three is compared. 1 ps is
# allowed by default, plus the reference registers' largest distance from the
# mean at this corner and half of its printed last digit.
set report_file [need_file $::env(SIGNOFF_REPORT)]
set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle
set kinds [expr {$side eq "setup" ? {setup output_setup recovery} : {hold output_hold removal}}]
set reference ""
foreach item [dict get $report checks slack items] {
  lassign [split [dict get $item name] /] kind item_mode item_process
  if {$kind ni $kinds || $item_mode ne $mode || $item_process ne $process} continue
  if {![regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> value]} {
    fail "unparsed sign-off item [dict get $item name]: [dict get $item text]"
  }
  set value [expr {$value * 1000.0}]
  if {$reference eq "" || $value < $reference} {
    set reference $value
    set reference_text [dict get $item text]
  }
}
if {$reference eq ""} {
  fail "no $side item for $mode at $process in $report_file"
}

set allowed [expr {$tolerance + $offset + 0.05}]
set difference [expr {$slack - $reference}]
say [format "sign-off %s %.2f ps (%s), difference %+.2f ps" $side $reference $reference_text $difference]
if {abs($difference) > $allowed} {
  fail [format "worst %s differs from sign-off's by %+.2f ps, more than %.2f (%.2f and the reference's %.1f)" \
    $side $difference $allowed $tolerance $offset]
}
say "PASS"
exit 0
