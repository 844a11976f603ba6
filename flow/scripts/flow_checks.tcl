# Flow checks on a placed level

set failures 0
proc fail {text} {
  global failures
  puts "check FAIL: $text"
  incr failures
}

read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]

# read the constraints, catching names that match nothing
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::redirectStringEnd]
if {$read_error} {
  fail "constraints do not read: $message"
}
set unmatched [lsearch -all -inline -regexp [split $sdc_log "\n"] {not found|does nothing|matches nothing|no valid}]
foreach line $unmatched {
  fail "constraint matches nothing: $line"
}
puts "check: constraints read, [llength $unmatched] lines that match nothing"

# find unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -verbose
set setup_log [utl::redirectStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> count]} {
  fail "$count unconstrained endpoints"
  puts [string range $setup_log 0 2000]
} else {
  puts "check: no unconstrained endpoint"
}
if {[regexp {There (?:is|are) (\d+) unclocked} $setup_log -> count]} {
  fail "$count unclocked register pins"
}

# check macro placement
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
utl::redirectStringBegin
set placement_error [catch {check_placement} message]
set placement_log [utl::redirectStringEnd]
if {$placement_error} {
  fail "placement is not legal: $message"
}
puts "check: [llength $macros] macros, placement legal: [expr {$placement_error ? "no" : "yes"}]"

# check supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "grid of $net_name: $message"
  }
}
puts "check: $unconnected unconnected supply pins"

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
