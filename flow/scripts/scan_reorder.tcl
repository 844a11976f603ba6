# Scan chain order along the clock tree

# Each chain keeps its flops, its first and its last flop. Between them its
# flops are taken leaf by leaf of the built tree, the leaves from north to
# south, and within a leaf from the latest clock arrival to the earliest.
# A link inside a leaf then launches no earlier than it captures, so hold
# on it needs no skew margin, and only the links between leaves carry skew.
source $::env(FLOW_SCRIPTS)/scan_pairs.tcl
set block [ord::get_db_block]

# the scan input that a net feeds, through buffers and inverters, or nothing
# Buffers passed on the way are kept in ::link_buffers, since the new order
# leaves them without loads.
set ::link_buffers {}
proc scan_sink {net} {
  set ::walked {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" $master]} {
          return $iterm
        }
        if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          lappend ::link_buffers $inst
          lappend ::walked [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# clock arrival at a flop, fast corner
proc clock_arrival {inst} {
  return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]
}

# follow each chain from its input buffer
set chains {}
set reordered_links 0
set leaf_links 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indexes
  foreach index [split $indexes ,] {
    set port [$block findBTerm "scan_in\[$index\]"]
    set buffer_input [lindex [[$port getNet] getITerms] 0]
    set net [[[$buffer_input getInst] findITerm Y] getNet]
    set order {}
    while {1} {
      set sink [scan_sink $net]
      if {$sink eq ""} break
      set inst [$sink getInst]
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $order] > 2000} {
        utl::error FLW 911 "scan chain $index does not end"
      }
    }
    set end [$block findBTerm "scan_out\[$index\]"]
    set end_buffer [[lindex [[$end getNet] getITerms] 0] getInst]
    if {[[[$end_buffer findITerm A] getNet] getName] ne [$net getName] && [lsearch -exact $::walked [$end_buffer getName]] < 0} {
      utl::error FLW 912 "scan chain $index does not reach scan_out\[$index\] after [llength $order] flops at [$net getName]"
    }
    dict set chains $index [list $order [[$port getNet] getName]]
  }
}

# order each chain by leaf
dict for {index chain} $chains {
  lassign $chain order port_net
  set first [lindex $order 0]
  set last [lindex $order end]

  # group the inner flops by the clock net on their pins
  set leaves [dict create]
  foreach inst [lrange $order 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $inst [clock_arrival $inst] $y]
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]

  # sort the leaves north to south, the first flop's leaf first
  set ranked {}
  dict for {leaf flops} $leaves {
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [lindex $flop 2]}] }
    set centre [expr {$sum / [llength $flops]}]
    if {$leaf eq $first_leaf} { set centre 1e12 }
    if {$leaf eq $last_leaf && $leaf ne $first_leaf} { set centre -1e12 }
    lappend ranked [list $leaf $centre]
  }
  set new_order [list $first]
  foreach ranked_leaf [lsort -real -decreasing -index 1 $ranked] {
    set leaf [lindex $ranked_leaf 0]
    foreach flop [lsort -real -decreasing -index 1 [dict get $leaves $leaf]] {
      lappend new_order [lindex $flop 0]
    }
  }
  lappend new_order $last

  # keep each synchronizer's stages together
  set new_order [keep_sync_pairs $new_order]
  if {[llength $new_order] != [llength $order]} {
    utl::error FLW 913 "scan chain $index changed length"
  }

  # connect the chain again, the output buffer last
  set previous [$block findNet $port_net]
  set previous [[[[lindex [$previous getITerms] 0] getInst] findITerm Y] getNet]
  set previous_leaf ""
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf eq $previous_leaf} { incr leaf_links }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  set end_input [[[lindex [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] 0] getInst] findITerm A]
  $end_input disconnect
  $end_input connect $previous
  incr reordered_links [llength $new_order]
  puts "scan: chain $index, [llength $new_order] flops on [dict size $leaves] leaves besides its ends"
}

# remove the buffers that the old order left without loads
set removed 0
set remaining [lsort -unique $::link_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $remaining {
    set output [[$buffer findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
  set remaining $kept
}
puts "scan: $leaf_links of $reordered_links links stay on one leaf, $removed buffers left without loads removed"
