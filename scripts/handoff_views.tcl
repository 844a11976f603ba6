# Hand-off abstract and netlists of a routed level

set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

# read the routed level
# A level that holds hardened blocks is read from its routed DEF, with the
# blocks' hand-off abstracts standing in for the abstracts it was built on.
# Those had every layer of a block closed, which would hide the block's free
# tracks from this level's abstract too.
if {[info exists ::env(HANDOFF_DEF)] && $::env(HANDOFF_DEF) ne ""} {
  set block_lefs [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? $::env(HANDOFF_BLOCK_LEFS) : ""}]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    set handoff [lsearch -inline $block_lefs */[file tail $lef]]
    if {$handoff ne ""} {
      set lef $handoff
    }
    read_lef $lef
    puts "handoff: library $lef"
  }
  read_def $::env(HANDOFF_DEF)
  puts "handoff: reading $::env(HANDOFF_DEF)"
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  puts "handoff: reading $::env(RESULTS_DIR)/6_final.odb"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rect_line {x1 y1 x2 y2} {
  return "        RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# find the notch
# A placement blockage on a corner of the die marks a notch in the outline.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set on_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
  set on_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
  if {$on_x && $on_y && ($notch eq "" || double([$box dx]) * [$box dy] > double([$notch dx]) * [$notch dy])} {
    set notch $box
  }
}

# split the outline into rectangles
set outline [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
if {$notch ne ""} {
  if {[$notch yMax] == [$die yMax]} {
    set band [list [$die xMin] [$die yMin] [$die xMax] [$notch yMin]]
    set rest_y [list [$notch yMin] [$die yMax]]
  } else {
    set band [list [$die xMin] [$notch yMax] [$die xMax] [$die yMax]]
    set rest_y [list [$die yMin] [$notch yMax]]
  }
  if {[$notch xMin] == [$die xMin]} {
    set rest_x [list [$notch xMax] [$die xMax]]
  } else {
    set rest_x [list [$die xMin] [$notch xMin]]
  }
  set outline [list $band [list [lindex $rest_x 0] [lindex $rest_y 0] [lindex $rest_x 1] [lindex $rest_y 1]]]
  puts "handoff: notch [um [$notch xMin]] [um [$notch yMin]] [um [$notch xMax]] [um [$notch yMax]] um"
}
puts "handoff: die [um [$die dx]] x [um [$die dy]] um, outline of [llength $outline] rectangles"

# drop the floorplan's routing obstructions
# The notch and the reserved tracks are closed to this level's own router
# only. Written out, they would close the notch and the free tracks to the
# chip's router as well.
set dropped 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr dropped
}
puts "handoff: $dropped routing obstructions of the floorplan left out of the abstract"

# write the shapes of every layer as they are
set exact_file $out/$level.shapes.lef
write_abstract_lef -bloat_factor 0 $exact_file

# read back the pins and the shapes of each layer
set exact [open $exact_file r]
set pins {}
set shapes [dict create]
set section head
while {[gets $exact line] >= 0} {
  if {$section eq "head" && [regexp {^  PIN } $line]} {
    set section pins
  } elseif {$section eq "pins" && [regexp {^  OBS} $line]} {
    set section obs
    continue
  } elseif {$section eq "obs" && [regexp {^  END} $line]} {
    set section tail
  }
  switch $section {
    pins {
      lappend pins $line
    }
    obs {
      if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        if {![dict exists $shapes $layer]} {
          dict set shapes $layer {}
        }
      } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
        dict lappend shapes $layer [list $x1 $y1 $x2 $y2]
      } else {
        error "handoff: unexpected obstruction line in $exact_file: $line"
      }
    }
  }
}
close $exact
if {$section ne "tail"} {
  error "handoff: $exact_file ends in its $section section"
}
file delete $exact_file

# write the abstract
# The layers that carry the chip's routing over the level keep their
# shapes, so that their free tracks stay open. Every other layer in use is
# closed over the outline, and the notch stays open on all of them.
set exact_layers $::env(HANDOFF_EXACT_LAYERS)
set lef_file $out/$level.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $level"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $level 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef [join $pins \n]
puts $lef "  OBS"
if {$notch ne ""} {
  puts $lef "    LAYER OVERLAP ;"
  foreach box $outline {
    puts $lef [rect_line {*}$box]
  }
}
dict for {layer boxes} $shapes {
  puts $lef "    LAYER $layer ;"
  if {$layer in $exact_layers} {
    foreach box $boxes {
      puts $lef "        RECT  [join $box] ;"
    }
    puts "handoff: $layer obstructed by [llength $boxes] shapes"
  } else {
    foreach box $outline {
      puts $lef [rect_line {*}$box]
    }
    puts "handoff: $layer obstructed over the outline"
  }
}
puts $lef "  END"
puts $lef "END $level\n\nEND LIBRARY"
close $lef
puts "handoff: $lef_file, [llength [lsearch -all -regexp $pins {^  PIN }]] pins"

# write the netlists
# The logical netlist leaves out fill, decap, tap and other cells without
# logic. The physical one keeps them, with the supply connections that are
# all those cells have.
set physical_only {}
foreach master [$block getMasters] {
  set type [$master getType]
  if {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    lappend physical_only [$master getName]
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical_only} {
    dict incr counts physical
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    dict incr counts $name
  } else {
    dict incr counts logic
  }
}
puts "handoff: instances $counts"
write_verilog -remove_cells $physical_only $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v
puts "handoff: $out/$level.v without [llength $physical_only] physical-only masters"
puts "handoff: $out/$level.pg.v with every cell and the supply connections"
