# Hand-off constraints of a routed level

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

proc fail {text} {
  puts "handoff: FAIL $::level: $text"
  exit 1
}

proc env_list {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

# read the routed level
foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] \
  [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] [glob $platform/lef/fakeram7_*.lef]] {
  read_lef $lef
}
foreach lef [env_list HANDOFF_LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file $::env(HANDOFF_DEF)]
puts "handoff: read $::env(HANDOFF_DEF)"

# read both corners
# The fakeram7 views are typical only and serve both corners.
suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {LVT SLVT} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${process}_nldm_*.lib*]
      if {[llength $found] != 1} {
        fail "[llength $found] libraries for $group $threshold $process"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} {
    read_liberty -corner $corner [need_file $platform/lib/NLDM/$sram.lib]
  }
  foreach lib [env_list HANDOFF_[string toupper $corner]_LIBS] {
    read_liberty -corner $corner [need_file $lib]
  }
  read_spef -corner $corner [need_file $::env(HANDOFF_[string toupper $corner]_SPEF)]
  puts "handoff: $corner corner with $::env(HANDOFF_[string toupper $corner]_SPEF)"
}

# check that the parasitics fit the layout at each corner
# A driver without a load, such as an unused adder carry, needs none.
foreach corner {slow fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set listed 0
  set drivers 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      incr listed $count
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr drivers
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend missing $name
    }
  }
  if {$drivers != $listed} {
    fail "read $drivers of the $listed drivers that the $corner annotation report lists"
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets have no parasitics at the $corner corner, such as [lindex $missing 0]"
  }
  puts "handoff: $corner corner: every loaded net has parasitics, $drivers drivers without a load have none"
}
sta::set_cmd_scene [sta::find_scene slow]

# resolve the port budgets on the built tree
# The functional mode holds scan_en at 0, so every register is clocked. In
# shift the kit's clock gates pass no edge in this timer while their SE is held
# at 1, which would leave the gated registers out of the mean. Both modes
# share the tree, so the shift constraints take the functional choice.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc [need_file $project/constraints/$level.func.sdc]

# report each reference register against both corners
# With both corners loaded, the register chosen is the one nearest the mean
# arrival at both.
set references {}
set distances {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  if {[dict exists $references $clock]} {
    fail "two reference registers for $clock"
  }
  dict set references $clock $name
  set pin $::clock_arrival::chosen($key)
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      fail "no rising arrival of $clock at $name, $corner corner"
    }
    set distance [expr {($early + $late) / 2.0 - $mean}]
    dict lappend distances $clock [format %+.1f $distance]
    puts [format "handoff: %s reference %s, %s corner: mean arrival %.2f ps, reference %+.2f ps from it" \
      $clock $name $corner $mean $distance]
  }
}

proc reference {clock} {
  if {![dict exists $::references $clock]} {
    fail "no reference register for $clock"
  }
  return "-clock $clock -reference_pin \[get_pins {[dict get $::references $clock]}\]"
}

# split SDC text into comments, blank lines and whole commands
proc commands {text} {
  set items {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      set bare [string trim $line]
      if {$bare eq ""} {
        lappend items blank ""
        continue
      }
      if {[string index $bare 0] eq "#"} {
        lappend items comment $bare
        continue
      }
    }
    append command $line \n
    if {[info complete $command]} {
      lappend items command [string trim $command]
      set command ""
    }
  }
  if {$command ne ""} {
    fail "unfinished command: [string range $command 0 60]"
  }
  return $items
}

# resolve one level of SDC text
# A condition is taken as sign-off reads it. The comments above an if explain
# its first branch, so they are kept only with that branch.
proc resolve {text} {
  global arrivals propagated
  set lines {}
  set pending {}
  foreach {kind body} [commands $text] {
    switch $kind {
      blank {
        lappend lines {*}$pending ""
        set pending {}
        continue
      }
      comment {
        lappend pending $body
        continue
      }
    }
    set words [regexp -inline -all {\S+} $body]
    if {[lindex $words 0] eq "source"} {
      set pending {}
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $body -> name clock]} {
      dict set arrivals $name $clock
      if {!$propagated} {
        lappend lines {*}$pending "# propagated clocks" \
          "# Port budgets count from the register whose clock arrival on the routed" \
          "# tree lies nearest the mean of the registers at both the slow and the fast" \
          "# corner. Its distance from the mean at each, in ps:"
        dict for {clock register} $::references {
          lappend lines "#   $clock $register [join [dict get $::distances $clock] { }]"
        }
        lappend lines "set_propagated_clock \[all_clocks\]"
        set propagated 1
      }
      set pending {}
      continue
    }
    if {[lindex $words 0] eq "if"} {
      lassign [branch $body] first script
      set kept [resolve $script]
      if {$first} {
        lappend lines {*}$pending
      }
      lappend lines {*}$kept
      set pending {}
      continue
    }
    # The routed block has its tree, so a test of the reference's length holds.
    dict for {name clock} $arrivals {
      set body [string map [list "{*}\$$name" [reference $clock] "\[llength \$$name\] > 2" 1] $body]
    }
    lappend lines {*}$pending {*}[split $body \n]
    set pending {}
  }
  lappend lines {*}$pending
  return $lines
}

# pick the branch of an if command that holds, without its indent
# The answer is a flag for the first branch and the branch's script.
proc branch {body} {
  set arguments [lrange $body 1 end]
  set first 1
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments condition script]
    if {[uplevel #0 [list expr $condition]]} {
      return [list $first [dedent $script]]
    }
    set first 0
    switch [lindex $arguments 0] {
      elseif { set arguments [lrange $arguments 1 end] }
      else { return [list 0 [dedent [lindex $arguments 1]]] }
      "" { return {0 ""} }
      default { fail "unparsed if: [string range $body 0 60]" }
    }
  }
  return {0 ""}
}

proc dedent {script} {
  set lines [split [string trim $script \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line spaces
    set indent [expr {min($indent, [string length $spaces])}]
  }
  return [join [lmap line $lines { string range $line $indent end }] \n]
}

# check that every exception carries its reason
# A comment stands right above the exception, or above the group of
# exceptions that it opens.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one}
proc check_reasons {lines file} {
  set previous ""
  foreach line $lines {
    set word [lindex [regexp -inline {^\S+} $line] 0]
    if {$word in $::exceptions && $previous ni [concat comment $::exceptions]} {
      fail "$file: no reason above '$line'"
    }
    if {[string trim $line] eq ""} {
      set previous ""
    } elseif {[string index $word 0] eq "#"} {
      set previous comment
    } elseif {![string match " *" $line]} {
      set previous $word
    }
  }
}

# write each mode
foreach mode {func shift} {
  set source [need_file $project/constraints/$level.$mode.sdc]
  set handle [open $source]
  set text [read $handle]
  close $handle

  set arrivals {}
  set propagated 0
  set lines [resolve $text]
  set resolved [string trim [regsub -all {\n{3,}} [join $lines \n] "\n\n"]]\n

  foreach left {at_mean_arrival {\{\*\}} ::env ::timing_view ::clock_tree_built {^\s*source\s}} {
    if {[regexp -line $left $resolved]} {
      fail "$level.$mode.sdc still holds '$left'"
    }
  }
  if {!$propagated} {
    fail "$level.$mode.sdc names no clock arrival"
  }
  check_reasons [split $resolved \n] $level.$mode.sdc

  set file $out/$level.$mode.sdc
  set handle [open $file w]
  puts -nonewline $handle $resolved
  close $handle
  puts "handoff: wrote $file"
}
puts "handoff: PASS $level"
exit 0
