# Cell wrappers for the four-state check

# The kit has Verilog models of its RVT cells only. The netlists use the LVT
# and SLVT cells, which have the same functions, so each of those names gets a
# module that instantiates the RVT model.
if {[llength $argv] < 2} {
  puts stderr "usage: tclsh scripts/xcheck_cells.tcl OUTPUT MODEL_FILE..."
  exit 2
}
set output [lindex $argv 0]
set model_files [lrange $argv 1 end]

# read the module headers and port directions
set cells {}
foreach path $model_files {
  set file [open $path r]
  set name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)} $line -> base ports]} {
      set name $base
      set port_list($name) [regsub -all {\s+} $ports ""]
      set declarations($name) {}
    } elseif {$name ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
      lappend declarations($name) "  $direction [string trim $names];"
    } elseif {$name ne "" && [regexp {^\s*endmodule} $line]} {
      lappend cells $name
      set name ""
    }
  }
  close $file
}

# write one wrapper for each threshold voltage
set file [open $output w]
puts $file "// Threshold-voltage wrappers of the kit's cell models"
puts $file "`timescale 1ns/10ps"
foreach cell $cells {
  set connections {}
  foreach port [split $port_list($cell) ","] {
    lappend connections ".$port\($port\)"
  }
  foreach flavour {L SL} {
    puts $file ""
    puts $file "module ${cell}_ASAP7_75t_$flavour ($port_list($cell));"
    puts $file [join $declarations($cell) "\n"]
    puts $file "  ${cell}_ASAP7_75t_R u_cell ([join $connections {, }]);"
    puts $file "endmodule"
  }
}
close $file
puts "xcheck: [llength $cells] cells, wrappers in $output"
