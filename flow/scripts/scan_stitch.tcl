# Scan chain stitching by location

source $::env(FLOW_SCRIPTS)/scan_pairs.tcl

# spare cells first, so that their flops join the chains
if {[info exists ::env(SPARE_GROUPS)]} {
  source $::env(FLOW_SCRIPTS)/spare_cells.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set terms [$net getBTerms]
    if {[llength $terms] > 0} {
      return [[lindex $terms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($pin eq "CLK" || $input eq "")} {
        set input $iterm
      }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The net of a port, made if the port has none.
proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 902 "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# The buffer that drives or takes a port, made beside a cell if the port
# has none. Sign-off wants a buffer between every switching port and logic.
proc port_buffer {name near} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [port_net $name]
  set output [expr {[$term getIoType] eq "OUTPUT"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]] && [$iterm isOutputSignal] == $output
        && [llength [$net getITerms]] == 1} {
      return $inst
    }
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${base}_buffer"]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${base}_port"]
  if {$output} {
    $term disconnect
    $term connect $inner
    [$buffer findITerm Y] connect $inner
    [$buffer findITerm A] connect $net
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  return $buffer
}

# Remove a tie cell whose net nothing reads any more.
proc remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# group the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
dict for {port flops} $domains {
  puts "scan: [llength $flops] scan flops on clock $port"
}

set scan_enable [port_net scan_en]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set created 0

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set chains [split $chains ,]
  if {![dict exists $domains $clock]} {
    utl::error FLW 903 "no scan flops on clock $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  dict unset domains $clock

  # Cut the domain into vertical stripes of equal count, one a chain, and
  # walk each stripe from north to south in bands, turning at each band.
  set count [llength $flops]
  set chain_index 0
  foreach chain $chains {
    set first [expr {$chain_index * $count / [llength $chains]}]
    set last [expr {($chain_index + 1) * $count / [llength $chains] - 1}]
    incr chain_index
    set rows [dict create]
    foreach flop [lrange $flops $first $last] {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      set along [lsort -integer -index 1 [dict get $rows $row]]
      if {!$eastward} { set along [lreverse $along] }
      set eastward [expr {!$eastward}]
      foreach flop $along { lappend order [lindex $flop 0] }
    }

    # keep each synchronizer's stages together
    set order [keep_sync_pairs $order]

    # connect the chain between buffers at its ports
    set previous [[[port_buffer "scan_in\[$chain\]" [lindex $order 0]] findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_$created"]
        incr created
        $output connect $net
      }
      set previous [$output getNet]
    }

    # take the scan output from the tie that holds it low in the RTL
    set input [[port_buffer "scan_out\[$chain\]" [lindex $order end]] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL"} {
      remove_tie $tie_net
    }
    puts "scan: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

# connect the supplies of the new port buffers
global_connect

# every scan flop must be on a chain
dict for {port flops} $domains {
  utl::error FLW 904 "[llength $flops] scan flops on clock $port have no chain"
}
