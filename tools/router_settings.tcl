# Router settings of a level

# The router's own repair also gives sharper edges to nets that switching
# neighbours could disturb: resets, inputs of hardened blocks and wires over
# them. No limit of the libraries or the constraints asks for that, and
# sign-off has no noise check, so a level can turn it off with
# ROUTER_NOISE_CURES = 0. The setting is kept in the database, so each later
# stage keeps it.
if {[info exists ::env(ROUTER_NOISE_CURES)]} {
  set_signoff_parts -noise_cures $::env(ROUTER_NOISE_CURES)
  puts "router: noise cures $::env(ROUTER_NOISE_CURES)"
}

# The tool can also time its repairs with switching neighbours. A level
# turns that on with ROUTER_COUPLING, the factor on coupled wire; run R24
# tried 2 at both levels, and no release sets it.
if {[info exists ::env(ROUTER_COUPLING)]} {
  set_signoff_aim -share 1 -early 1 -coupling $::env(ROUTER_COUPLING) -stacks 0 -ports 0
  puts "router: coupling factor $::env(ROUTER_COUPLING)"
}
