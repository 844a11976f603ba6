# Top layout settings

export DESIGN_NAME = ifu_top
export DESIGN_NICKNAME = ifu_top
export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/ifu_top.func.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries, with the placed partition as a macro
# Figures that rest on these partition views are estimates.
export PARTITION_DIR = $(PROJECT_ROOT)/build/ifu_thread
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PARTITION_DIR)/ifu_thread.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PARTITION_DIR)/ifu_thread_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PARTITION_DIR)/ifu_thread_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export CLOCK_WIRE_LAYER = M6

# floorplan
export CORE_UTILIZATION = 30
export TOP_CORE_MARGIN = 2.16
export TOP_CHANNEL = 10.0
export TOP_ISSUE_STRIP = 24.0
export TOP_NOTCH_CHANNEL = 10.0
export TOP_STRIP_ABOVE_P3 = 20.0
export NOTCH_WIDTH_SHARE = 0.40
export NOTCH_HEIGHT_SHARE = 0.45
export NOTCH_HALO = 1.0
export SRAM_GAP = 2.0
export FETCH_PIN_SPAN = 30.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_straps.tcl
export M5_STRAP_PITCH = 2.7
export M6_STRAP_GROUPS = 4
export STRAP_KEEPOUT = 0.5
export MESH_WIDTH = 1.6
export MESH_PITCH = 12.8
export MESH_OFFSET = 6.4
export STACK_PITCH = 2.56

# routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_TRUNK_LAYERS = M6-M7
export ROUTING_LAYER_ADJUSTMENT = 0.25
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# checks
export UTILIZATION_TOLERANCE = 4.0
export SCAN_EXPECTED = 0
