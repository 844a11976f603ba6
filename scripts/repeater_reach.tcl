# Repeater reach

# A repeater drives a wire into the input of a second one of its own kind.
# The wire is a ladder of 50 segments, read as SPEF, and its length is bisected
# until the slew at the far input meets the limit less the repair's margin.
# The near input gets the same slew, as in a chain of equal stages.
set rc_file $::env(REACH_RC_FILE)
set library $::env(REACH_LIB)
set work $::env(REACH_DIR)
set margin $::env(REACH_SLEW_MARGIN)
set buffers $::env(REACH_BUFFERS)
file mkdir $work

# read the layer values that the flow's estimates use
set rc {}
set file [open $rc_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
    dict set rc $layer [list $res $cap]
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> res cap]} {
    dict set rc signal [list $res $cap]
  }
}
close $file
foreach layer {M2 M3 M4 M5 M6 M7 signal} {
  if {![dict exists $rc $layer]} {
    puts "census: FAIL no wire values for $layer in $rc_file"
    exit 1
  }
}
puts "census: wire values read from $rc_file"

# read the library's slew limit
set file [open $library rb]
if {[string match *.gz $library]} { zlib push gunzip $file }
set text [read $file]
close $file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
  puts "census: FAIL no default_max_transition in $library"
  exit 1
}
read_liberty $library
suppress_message STA 3366
set verilog $work/reach.v
# A wire per kind of buffer keeps the stages apart in one netlist.
set file [open $verilog w]
puts $file "module reach ([join [lmap buffer $buffers {string cat in_$buffer , out_$buffer}] {, }]);"
foreach buffer $buffers {
  puts $file "  input in_$buffer;\n  output out_$buffer;\n  wire w_$buffer;"
  puts $file "  $buffer drive_$buffer (.A(in_$buffer), .Y(w_$buffer));"
  puts $file "  $buffer load_$buffer (.A(w_$buffer), .Y(out_$buffer));"
}
puts $file "endmodule"
close $file
read_verilog $verilog
link_design reach

# write one ladder per buffer for the given length and values
proc write_ladders {path length res cap} {
  set segments 50
  set file [open $path w]
  puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLAG \"PIN_CAP NONE\""
  puts $file "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set segment_res [expr {$res * $length / $segments}]
  set segment_cap [expr {$cap * $length / $segments}]
  foreach buffer $::buffers {
    set net w_$buffer
    puts $file "*D_NET $net [expr {$cap * $length}]\n*CONN\n*I drive_$buffer:Y O\n*I load_$buffer:A I\n*CAP"
    for {set node 1} {$node <= $segments} {incr node} {
      puts $file "$node $net:$node $segment_cap"
    }
    puts $file "*RES"
    puts $file "1 drive_$buffer:Y $net:1 $segment_res"
    for {set node 1} {$node < $segments} {incr node} {
      puts $file "[expr {$node + 1}] $net:$node $net:[expr {$node + 1}] $segment_res"
    }
    puts $file "[expr {$segments + 1}] $net:$segments load_$buffer:A 0\n*END\n"
  }
  close $file
}

# slew at the far input, the worse edge
proc far_slew {buffer} {
  get_property [get_pins load_$buffer/A] slew_max
}

set target [expr {$limit * (1.0 - $margin / 100.0)}]
puts [format "census: slew limit %.1f ps, margin %s %%, target %.1f ps" $limit $margin $target]
foreach buffer $buffers {
  set_input_transition $target [get_ports in_$buffer]
  set_load [get_property [get_lib_pins */$buffer/A] capacitance] [get_ports out_$buffer]
}

set spef $work/ladder.spef
set reach {}
foreach layer {M2 M3 M4 M5 M6 M7 signal} {
  lassign [dict get $rc $layer] res cap
  foreach buffer $buffers {
    set short 1.0
    set long 4000.0
    write_ladders $spef $long $res $cap
    read_spef $spef
    if {[far_slew $buffer] < $target} {
      puts "census: FAIL $buffer on $layer meets the target over 4000 um"
      exit 1
    }
    while {$long - $short > 0.5} {
      set length [expr {($short + $long) / 2.0}]
      write_ladders $spef $length $res $cap
      read_spef $spef
      if {[far_slew $buffer] <= $target} { set short $length } else { set long $length }
    }
    dict set reach $layer $buffer $short
  }
}

# print the table
puts [format "census: %-8s %10s %10s %s" layer "r ohm/um" "c fF/um" [join [lmap buffer $buffers {format %12s [regsub {_ASAP7.*} $buffer {}]}] ""]]
set file [open $work/reach.txt w]
foreach layer {M2 M3 M4 M5 M6 M7 signal} {
  lassign [dict get $rc $layer] res cap
  set row [format "census: %-8s %10.1f %10.4f" $layer [expr {$res * 1000}] $cap]
  foreach buffer $buffers {
    append row [format "%9.0f um" [dict get $reach $layer $buffer]]
    puts $file "$layer $buffer [dict get $reach $layer $buffer]"
  }
  puts $row
}
close $file
