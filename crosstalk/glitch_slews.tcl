# Fastest driver edges of a level at FF

set level $::env(GLITCH_LEVEL)
set start [clock seconds]

proc say {text} {
  puts "slews: $::level: [expr {[clock seconds] - $::start}] s: $text"
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "slews: FAIL $::level: missing or empty $path"
    exit 1
  }
  return $path
}

# read the FF libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${threshold}_FF_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "slews: FAIL $level: [llength $found] libraries for $group $threshold FF"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} {
  read_liberty [need_file $lib_dir/$sram.lib]
}
foreach extra $::env(GLITCH_EXTRA_LIBS) {
  read_liberty [need_file $extra]
}

# link the sign-off netlist
read_verilog [need_file $::env(GLITCH_NETLIST)]
link_design $level
say "linked [llength [get_cells *]] cells"

# read the constraints without their constants
# Every net must show its fastest edge, and the mode constants (scan_en,
# test_mode) would stop the edges of their fanout, so they are dropped.
set stream [open [need_file $::env(GLITCH_SDC)]]
set sdc_text [read $stream]
close $stream
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[string match set_case_analysis* $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc_copy $::env(GLITCH_OUT).sdc
set stream [open $sdc_copy w]
puts $stream [join $kept \n]
close $stream
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc_copy
say "read $::env(GLITCH_SDC) without its $dropped set_case_analysis lines"
read_spef [need_file $::env(GLITCH_SPEF)]
say "read $::env(GLITCH_SPEF)"

# write each driver's fastest rise and fall
set_cmd_units -time ps
set stream [open $::env(GLITCH_OUT) w]
puts $stream "net\tdriver\trise_ps\tfall_ps"
set written 0
set missing {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set rise [get_property $pin slew_min_rise]
    set fall [get_property $pin slew_min_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend missing [get_full_name $pin]
      continue
    }
    puts $stream "$name\t[get_full_name $pin]\t$rise\t$fall"
    incr written
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    set rise [get_property $port slew_min_rise]
    set fall [get_property $port slew_min_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend missing [get_full_name $port]
      continue
    }
    puts $stream "$name\t[get_full_name $port]\t$rise\t$fall"
    incr written
  }
}
close $stream
say "wrote $written driver edges to $::env(GLITCH_OUT)"
if {[llength $missing] > 0} {
  puts "slews: FAIL $level: [llength $missing] drivers have no slew, such as [lindex $missing 0]"
  exit 1
}
exit 0
