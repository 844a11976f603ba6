# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire of 51 ohm/um fits no layer. Trees are built on the
# clock layer, so estimate them with its own values.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
