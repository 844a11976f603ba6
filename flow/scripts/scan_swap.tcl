# Scan flop swap

# Each DFFHQNx<n> becomes the SDFHx<n> of the same threshold. Both have only
# QN, so the function keeps its polarity. The masters differ in their pins, so
# each flop is made again under its own name with its old connections. The
# reset synchronizers' DFFASRHQN have no scan twin and stay out.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master_name"
  }

  # remember the connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # make the flop again as a scan flop
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
