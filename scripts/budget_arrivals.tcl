# Arrivals at the partition inputs

set role $::env(BUDGET_ROLE)
set mode $::env(BUDGET_MODE)
set out_dir $::env(BUDGET_DIR)
file mkdir $out_dir

proc say {text} { puts "budgets: $::role $::mode: $text" }
proc fail {text} { say "FAIL $text"; exit 1 }
proc need {path} { expr {[file readable $path] ? $path : [fail "missing $path"]} }
proc bare {name} { string map {\\ {}} $name }

# find the earliest arrival of either edge, or "" where none arrives
proc earliest {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
  }
  if {[llength $times] == 0} { return "" }
  tcl::mathfunc::min {*}$times
}

# find the constant that case analysis holds a pin or port at, or none
proc constant {object} {
  with_output_to_variable text { report_constant $object }
  if {![regexp -line {^\S+\s+([01])\M} $text -> value]} { return none }
  return $value
}

# write a tab-separated table
proc write_table {name header rows} {
  set file [open $::out_dir/$name w]
  puts $file [join $header \t]
  foreach row $rows { puts $file [join $row \t] }
  close $file
  say "wrote $name, [llength $rows] rows"
}

# read a mode's constraints on the built tree
# In shift the constant goes on the scan flops' SE pins instead of scan_en,
# because OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1, and the mean arrival would then count only the ungated registers.
# Sign-off's own libraries drop that condition, so its mean counts them all.
proc read_mode_sdc {sdc flops} {
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set ::clock_tree_built 1
  set stream [open [need $sdc]]
  set text [read $stream]
  close $stream
  if {$::mode eq "shift"} {
    set held {set_case_analysis 1 [get_ports scan_en]}
    if {[string first $held $text] < 0} { fail "$sdc does not hold scan_en at 1 as expected" }
    set pins [list]
    foreach pin [get_pins -hierarchical */SE] {
      if {[string match SDFH* [get_property [$pin instance] ref_name]]} { lappend pins [get_full_name $pin] }
    }
    set pins [concat $pins $flops]
    if {[llength $pins] == 0} { fail "no scan flop SE pins to hold in shift" }
    set text [string map [list $held "set_case_analysis 1 \[get_pins [list $pins]\]"] $text]
    set ::moved(scan_en) 1
    say "scan_en held at 1 on [llength $pins] pins instead of the port"
  }
  set stream [file tempfile copy budget_mode.sdc]
  puts -nonewline $stream $text
  close $stream
  set status [catch {read_sdc $copy} message]
  file delete $copy
  if {$status} { fail "reading $sdc: $message" }
  set_propagated_clock [all_clocks]
}

# partition: the reference register, and the modelled drive at each input
# The input delay counts from the early clock arrival at the reference
# register. The driver that the constraints hang on each input adds its
# delay on the way to the first loads, so a session without the drivers
# (as the timing views are written) gives that delay by difference.
if {$role eq "partition"} {
  foreach library $::env(FAST_LIB_FILES) { read_liberty [need $library] }
  read_db [need $::env(BUDGET_THREAD_RESULTS)/6_final.odb]
  source $::env(LAYER_PARASITICS_FILE)
  read_spef [need $::env(BUDGET_THREAD_RESULTS)/6_final.spef]
  set drivers [expr {$::env(BUDGET_DRIVERS) eq "1"}]
  if {!$drivers} { set ::timing_view 1 }
  read_mode_sdc $::env(BUDGET_CONSTRAINTS)/ifu_thread.$mode.sdc {}

  set reference [lindex [at_mean_arrival clk] end]
  if {[llength [at_mean_arrival clk]] != 4} { fail "no reference register for clk" }
  set block [ord::get_db_block]
  set boundary {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend boundary [get_property [get_pins [list [bare [$iterm getName /]]]] arrival_min_rise] }
  }
  if {[llength $boundary] == 0} { fail "the clk port drives no pin" }
  set boundary [tcl::mathfunc::min {*}$boundary]
  set reference_arrival [get_property $reference arrival_min_rise]
  say [format "reference %s, early clock %.3f ps, %.3f ps after the clk port's first load" \
    [bare [get_full_name $reference]] $reference_arrival [expr {$reference_arrival - $boundary}]]

  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] eq "clk"} continue
    set port [get_ports [list [$term getName]]]
    set arrival [expr {[info exists ::moved([$term getName])] ? "" : [earliest $port]}]
    set loads {}
    foreach iterm [[$term getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set time [earliest [get_pins [list [bare [$iterm getName /]]]]]
      if {$time ne ""} { lappend loads $time }
    }
    if {[info exists ::moved([$term getName])]} {
      set delay held:$::moved([$term getName])
      set first $delay
    } elseif {$arrival eq ""} {
      set delay held:[constant $port]
      set first $delay
    } elseif {[llength $loads] == 0} {
      fail "[$term getName] reaches no timed load"
    } else {
      set delay [format %.3f [expr {$arrival - $reference_arrival}]]
      set first [format %.3f [expr {[tcl::mathfunc::min {*}$loads] - $arrival}]]
    }
    lappend rows [list [bare [$term getName]] $delay $first]
  }
  if {[llength $rows] == 0} { fail "no partition inputs" }
  set name partition_${mode}_[expr {$drivers ? "driven" : "bare"}].tsv
  write_table $name {port input_delay to_first_load} $rows
  if {$drivers} {
    write_table reference_$mode.tsv {reference clock latency} [list [list [bare [get_full_name $reference]] \
      [format %.3f $reference_arrival] [format %.3f [expr {$reference_arrival - $boundary}]]]]
  }
  exit 0
}

# top: the earliest arrival at every partition input, against its clk pin
if {$role eq "top"} {
  foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(BUDGET_TOP_LIBS)] { read_liberty [need $library] }
  read_db [need $::env(BUDGET_TOP_RESULTS)/6_final.odb]
  read_spef [need $::env(BUDGET_TOP_RESULTS)/6_final.spef]

  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ifu_thread"} { lappend partitions [bare [$inst getName]] }
  }
  if {[llength $partitions] == 0} { fail "no ifu_thread instance in the top" }
  read_mode_sdc $::env(BUDGET_CONSTRAINTS)/ifu_top.$mode.sdc [lmap name $partitions { string cat $name/scan_en }]

  # The partition's timing view holds a hold check at each input, so the
  # earliest path to it names where the arrival starts.
  set inputs {}
  foreach name $partitions {
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} { lappend inputs $pin }
    }
  }
  set starts {}
  foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    dict set starts [bare [get_full_name [$end pin]]] [bare [get_full_name [get_property $end startpoint]]]
  }

  set rows {}
  foreach name $partitions {
    set clock [get_property [get_pins $name/clk] arrival_min_rise]
    if {![string is double -strict $clock] || abs($clock) > 1e6} { fail "no clock arrival at $name/clk" }
    foreach pin $inputs {
      set full [bare [get_full_name $pin]]
      if {[lindex [split $full /] 0] ne $name} continue
      set arrival [earliest $pin]
      if {$arrival eq ""} {
        set value held:[constant $pin]
        lappend rows [list $name [lindex [split $full /] end] $value [format %.3f $clock] $value none]
        continue
      }
      set start [expr {[dict exists $starts $full] ? [dict get $starts $full] : "none"}]
      lappend rows [list $name [lindex [split $full /] end] [format %.3f $arrival] [format %.3f $clock] \
        [format %.3f [expr {$arrival - $clock}]] $start]
    }
  }
  write_table top_$mode.tsv {instance pin arrival clock after_clock startpoint} $rows
  exit 0
}

fail "unknown role $role"
