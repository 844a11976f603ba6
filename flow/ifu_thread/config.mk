# Thread partition layout settings

export DESIGN_NAME = ifu_thread
export DESIGN_NICKNAME = ifu_thread
export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/ifu_thread.func.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export CLOCK_WIRE_LAYER = M5

# floorplan
export CORE_UTILIZATION = 54
export THREAD_UTILIZATION = 54
export THREAD_ASPECT = 1.0
export THREAD_CORE_MARGIN = 1.08
export THREAD_SIZE_STEP = 1.28
export MACRO_STACK_GAP = 2.0
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/thread_floorplan.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk:0,1,2,3,4,5
export SCAN_BAND = 2.7

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/thread_pdn.tcl
export M5_STRAP_PITCH = 2.7
export M6_STRAP_GROUPS = 4
export POST_PDN_TCL = $(FLOW_SCRIPTS)/thread_straps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_TRUNK_LAYERS = M5-M6
export ROUTING_LAYER_ADJUSTMENT = 0.25
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_rules.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl
export SKIP_REPORT_METRICS = 1

# clock tree and timing repair
# The SDC is read again once the tree is built, because port budgets count
# from the mean arrival at the registers.
export LEVEL_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 12
export SCAN_HOLD_MARGIN = 6
export SCAN_REORDER = 1
export SRAM_GATE_LEVELS = 2
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# rule report
# A clock wire off the trunk layers within 1 um of a pin of its net is the
# way into that pin.
export RULE_CLOCK_PORTS = clk
export RULE_ACCESS_UM = 1.0

# checks
export SCAN_EXPECTED = 1

# spare cells
# The groups are placed as the specification's Spare cells section gives;
# the mix and the distances that both levels share are in flow/spares.mk.
export SPARE_GROUPS = queue_w:14,66 queue_e:52,66 aligner:30,50 decode:14,30 buffer:26,12 queue_n:33,72
include $(PROJECT_ROOT)/flow/spares.mk
