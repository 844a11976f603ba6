# Tool commands of the flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck

# synthesis
# synth_run OUT_DIR TOP SDC FILES BLACKBOXES LIBS
define synth_run
	mkdir -p $(1)
	cd $(1) && FLOW_SCAN_FREE=1 SYNTH_TOP=$(2) SYNTH_OUT=$(abspath $(1)) SYNTH_SDC=$(abspath $(3)) \
	  SYNTH_FILES="$(abspath $(4))" SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(6)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(abspath $(1))/synth.log 2>&1
endef

# stock flow on the place and route tool
# LEVEL is the list CONFIG WORK NICKNAME NETLIST. The synthesis results are
# given, so make must not rebuild them.
flow_args = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(word 1,$(1))) WORK_HOME=$(abspath $(word 2,$(1))) \
  PROJECT_ROOT=$(PROJECT_ROOT) SYNTH_NETLIST_FILES=$(abspath $(word 4,$(1))) \
  OPENROAD_EXE=$(PNR_EXE) FLOW_SCAN_FREE=1 NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  CTS_ARGS="$(PNR_CTS_ARGS) $(PNR_CTS_ARGS_$(word 3,$(1)))" REPAIR_ARGS="$(PNR_REPAIR_ARGS_$(word 3,$(1)))" \
  TRUNK_LAYERS_TCL=$(TOOLS_DIR)/trunk_layers.tcl ROUTER_SETTINGS_TCL=$(TOOLS_DIR)/router_settings.tcl \
  ROUTED_REPAIR_TCL=$(TOOLS_DIR)/routed_repair.tcl \
  -o $(abspath $(word 2,$(1)))/results/asap7/$(word 3,$(1))/base/1_2_yosys.v \
  -o $(abspath $(word 2,$(1)))/results/asap7/$(word 3,$(1))/base/1_2_yosys.sdc

# The tree builder trades skew for slack unless a bound is given. With a
# bound of 40 ps and the SRAM clock gates off the macro tree, the
# partition's skew fell from 140 to 13 ps.
PNR_CTS_ARGS := -max_skew 40
# At the top, without sink clustering, a leaf buffer drove three registers
# 115 um apart, and their clock slew reached 70.6 ps at sign-off's typical
# corner against 60. Leaves there are clustered within 40 um. The flow's
# clock scripts follow the tree through buffers, and with the spare flops
# off its sinks the builder put a CKINVDCx20 and INVx13 pair near the root,
# so the top's tree takes no inverters.
PNR_CTS_ARGS_ifu_top := -sink_clustering_enable -sink_clustering_max_diameter 40 -no_inverters

# Before detailed routing the tool's setup repair sizes every cell again and
# rebuffers paths that met. After the top's tree it did so for three failing
# endpoints, with 1,575 buffers in, 763 out and 3,953 cells resized, so the
# top's repairs before routing change only cells of failing paths.
PNR_REPAIR_ARGS_ifu_top := -few_cells

# flow_run LEVEL TARGETS
define flow_run
	$(MAKE) --no-print-directory $(call flow_args,$(1)) $(2)
endef

# a script of our own in the flow's environment
# flow_script LEVEL SCRIPT LOG_STEM
define flow_script
	$(MAKE) --no-print-directory $(call flow_args,$(1)) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3)
endef

# equivalence of the placed partition to its RTL
# The scan outputs are taken off both sides, the netlist's by turning the
# port into a wire, and scan_en is held at 0 by the job.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
# equivalence_thread DIR RTL_FILES LIBS
define equivalence_thread
	rm -rf $(1)/eqcheck
	mkdir -p $(1)/eqcheck/in
	perl -0pe 's/,\s*scan_out\)/)/; s/\boutput (\[\d+:0\]) scan_out;/wire $$1 scan_out;/' $(1)/placed.v > $(1)/eqcheck/in/placed.v
	cp -r $(1)/synth/stages $(1)/eqcheck/in/stages
	$(SYNTH_EXE) ref --top ifu_thread $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/eqcheck/in/ref.v --findings $(1)/eqcheck/in/ref.findings $(abspath $(2)) > $(1)/eqcheck/ref.log 2>&1
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  $(TOOLS_DIR)/eqcheck_thread.yaml > $(1)/eqcheck/job.yaml
	cd $$(realpath $(1)/eqcheck) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
endef
comma := ,
space := $(empty) $(empty)

# four-state simulation
# Registers and memories start unknown, and the cell models run without their
# specify blocks. The simulator exits 1 on an $error.
SIM_EXE := poppy

# sim_four_state DIR TOP FILES
define sim_four_state
	cd $(1) && { $(SIM_EXE) sim --top $(2) -nospecify $(abspath $(3)); echo $$? > sim.status; } 2>&1 | tee sim.log
	@exit $$(cat $(1)/sim.status)
endef

# project checks on the simulator
# scan_shift_sim DIR LEVEL runs the shift harness that scripts/scan_shift.py
# wrote into DIR. Only the harness's own PASS line passes.
SIM_EXE ?= poppy
DFT_THREADS ?= 4
define scan_shift_sim
	cd $(1) && $(SIM_EXE) sim -nospecify --threads $(DFT_THREADS) -f files.f --top ifu_scan_tb > sim.log 2>&1; \
	  status=$$?; grep -h -i "^scan\|^error\|^fatal" sim.log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan: PASS" sim.log; then echo "scan: FAIL $(2), see $(1)/sim.log"; exit 1; fi
endef

# one workload program on the simulator, for the miss sweep
# sweep_workload FILES TEST SEED LOG
sweep_workload = $(SIM_EXE) sim -nospecify --threads 1 --top ifu_tb $(1) +test=$(2) +seed=$(3) > $(4) 2>&1

# testbench run on the simulator
# sim_bench DIR FILES PLUSARGS runs the bench top ifu_tb. The simulator exits 0
# on a failed bench, so only a last line BENCH PASS passes.
define sim_bench
	cd $(1) && $(SIM_EXE) sim -nospecify --threads 1 --top ifu_tb $(abspath $(2)) $(3) > sim.log 2>&1; \
	  status=$$?; grep -h "^test \|^MISMATCH\|^BENCH\|error\|fatal" sim.log | head -40; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 sim.log)" != "BENCH PASS" ]; then echo "bench: FAIL $(3), see $(1)/sim.log"; exit 1; fi
endef
