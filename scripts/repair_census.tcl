# Repair census, stage lists

# Each stage database is read in a process of its own, because the tool
# holds one database at a time. The lists are compared afterwards by
# scripts/repair_census.py.
set results $::env(CENSUS_RESULTS)
set out_dir $::env(CENSUS_DIR)
set stage $::env(CENSUS_STAGE)

set path $results/$stage.odb
if {![file readable $path]} {
  puts "census: FAIL no database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "census: FAIL no block in $path"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir

proc plain {name} { string map {\\ {}} $name }

# write the masters
set file [open $out_dir/$stage.masters w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $file [format "%s %.4f %.4f %d %d" [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
      [$master isSequential] [$master isBlock]]
  }
}
close $file

# write the instances with their centres
set file [open $out_dir/$stage.insts w]
set inst_count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %s" [plain [$inst getName]] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [$inst getPlacementStatus]]
  incr inst_count
}
close $file
puts "census: $stage $inst_count instances"

# Routed length by layer, from the wire's paths. A via keeps the point and
# changes the layer, a path or junction starts again from its own point.
proc wire_lengths {wire} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last ""
      continue
    }
    if {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [$decoder getPoint]
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set last $point
    }
  }
  return $lengths
}

# write the nets with their pins, routed lengths and guides
# A pin stands at the centre of its shapes, so that the pins of a partition
# keep their places on its edge.
set file [open $out_dir/$stage.nets w]
set net_count 0
set routed_count 0
set mismatch 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "o" : ([$iterm isInputSignal] ? "i" : "b")}]
    set box [$iterm getBBox]
    lappend terms [format "%s/%s:%s:%.2f:%.2f" [plain [$inst getName]] [[$iterm getMTerm] getName] $direction \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach bterm [$net getBTerms] {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "o" : "i"}]
    set box [$bterm getBBox]
    lappend terms [format "PORT/%s:%s:%.2f:%.2f" [plain [$bterm getName]] $direction \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set routed {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set lengths [wire_lengths $wire]
    set sum 0
    dict for {layer length} $lengths {
      lappend routed [format "%s=%.2f" $layer [expr {double($length) / $dbu}]]
      incr sum $length
    }
    # Wire ends are extended by a little, which the paths leave out.
    if {abs($sum - [$wire getLength]) > max(0.05 * [$wire getLength], 0.2 * $dbu)} { incr mismatch }
    incr routed_count
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set guided {}
  dict for {layer spans} $guides {
    lappend guided [format "%s=%.2f" $layer [expr {([tcl::mathop::+ {*}$spans]) / double($dbu)}]]
  }
  puts $file "[plain [$net getName]]\t$type\t[join $routed ,]\t[join $guided ,]\t[join $terms { }]"
  incr net_count
}
close $file
puts "census: $stage $net_count nets, $routed_count routed"
if {$mismatch > 0} {
  puts "census: FAIL $mismatch routed nets whose layer lengths do not add up to their wire length"
  exit 1
}
