# Cells added after placement

# Compares the routed level with its placed database by instance name, and
# sorts every new instance by what it serves. Hold buffers are followed
# through other hold buffers to the pin that they delay.
set results $::env(RESULTS_DIR)
set placed_def $::env(PLACED_DEF)

# read the placed instance names from the placed DEF, and the masters of the spares
set placed_names {}
set placed_spares {}
set in_components 0
set file [open $placed_def]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    set name [string map {\\ {}} $name]
    dict set placed_names $name 1
    if {[string match "spare_*" $name]} { dict set placed_spares $name $master }
  }
}
close $file
if {[dict size $placed_names] == 0} {
  puts "added: FAIL no components read from $placed_def"
  exit 1
}
puts "added: [dict size $placed_names] instances placed in $placed_def"
read_db $results/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find where a hold buffer's chain ends
proc chain_end {inst} {
  set seen {}
  set todo [list $inst]
  set ends {}
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set next [$sink getInst]
        if {[is_hold_buffer $next]} {
          lappend todo $next
        } else {
          lappend ends $sink
        }
      }
    }
  }
  return $ends
}

# find what drives a hold buffer's chain
proc chain_start {inst} {
  while {1} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} { return port }
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} { set driver [$source getInst] }
      }
    }
    if {$driver eq ""} { return unknown }
    if {![is_hold_buffer $driver]} { return [$driver getName] }
    set inst $driver
  }
}

# Hold repair names its buffers hold1, hold2 and so on.
proc is_hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $::placed_names [string map {\\ {}} [$inst getName]]]}
}

# sort the new instances
set counts {}
set areas {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_names [string map {\\ {}} [$inst getName]]]} continue
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isFiller] || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    set kind "fill and decap"
  } elseif {[string match "clkbuf*" $name] || [string match "clkload*" $name] || [string match "*_clk*" $name] && [$master isSequential] == 0 && [string match "BUF*" [$master getName]]} {
    set kind "clock tree buffers"
  } elseif {[is_hold_buffer $inst]} {
    set ends [chain_end $inst]
    set start [chain_start $inst]
    if {$start eq "port" || [string match "input*" $start]} {
      set kind "hold buffers after input ports"
    } else {
      set kind "hold buffers, other paths"
    }
    foreach end $ends {
      set end_master [[$end getInst] getMaster]
      if {[string match "fakeram7_*" [$end_master getName]]} {
        set kind "hold buffers at SRAM inputs"
        break
      }
      if {[$end getMTerm] ne "NULL" && [[$end getMTerm] getName] eq "SI"} {
        set kind "hold buffers on shift paths"
      } elseif {[[$end getInst] isBlock] == 0 && [lsearch -exact {RESETN SETN} [[$end getMTerm] getName]] >= 0} {
        set kind "delay cells at reset synchronizers"
      }
    }
  } elseif {[string match "BUF*" [$master getName]] || [string match "INV*" [$master getName]]} {
    set kind "setup, slew and fanout buffers"
  } else {
    set kind "other new cells ([regsub {_ASAP7.*} [$master getName] {}])"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr counts $kind
  if {![dict exists $areas $kind]} { dict set areas $kind 0.0 }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# print the table
set total_count 0
set total_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts [format "added: %-40s %6d cells %8.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ne "fill and decap"} {
    incr total_count [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
}
puts [format "added: %-40s %6d cells %8.1f um2" "all but fill and decap" $total_count $total_area]

# compare the spare cells of both databases
set routed_spares {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} { dict set routed_spares [$inst getName] [[$inst getMaster] getName] }
}
set spares_added [llength [lmap name [dict keys $routed_spares] {
  if {[dict exists $placed_spares $name]} continue
  set name
}]]
set spares_removed 0
set spares_resized 0
dict for {name master} $placed_spares {
  if {![dict exists $routed_spares $name]} {
    incr spares_removed
  } elseif {[dict get $routed_spares $name] ne $master} {
    incr spares_resized
  }
}
puts [format "added: %-40s %6d placed, %d routed, %d added, %d removed, %d resized" "spare cells" \
  [dict size $placed_spares] [dict size $routed_spares] $spares_added $spares_removed $spares_resized]
if {$spares_added + $spares_removed + $spares_resized > 0} {
  puts "added: FAIL spare cells were added, removed or resized after placement"
  exit 1
}
