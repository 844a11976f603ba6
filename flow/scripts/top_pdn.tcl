# Top power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
# The partitions' VSS pins stand 0.32 um above their VDD pins, on the same
# 1.28 um pitch. The M8 VSS straps are moved up by the same 0.32 um from
# half a pitch, so that each strap of either net lies over two pins of its
# net and gets two rows of via stacks.
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET) -nets VDD
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(M8_VSS_OFFSET) -nets VSS
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -pitch $::env(M9_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Vias between M8 and M9 at the stock cut pitch break the stream-out; 0.114 um passes.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# line buffer SRAM supply pins on M4
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
