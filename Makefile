# Medaka-IFU build

PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTH_THREADS ?= $(THREADS)
FLOW_THREADS ?= $(THREADS)
EQUIV_THREADS ?= 4

include tools/tools.mk

.PHONY: all synth place finish rules pictures bench mutants prove-loop-mutant ci ci-flow equivalence early check-floorplan check-floorplan-thread check-floorplan-top xcheck signoff handoff abstract clean FORCE
.DELETE_ON_ERROR:

all: place

# design sources
RTL_FILES := rtl/ifu_pkg.sv $(filter-out rtl/ifu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# kit libraries for synthesis, slow corner, macros last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS_SLOW := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
SLVT_LIBS_SLOW := $(subst _LVT_,_SLVT_,$(CELL_LIBS_SLOW))
THREAD_SRAM_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
TOP_SRAM_LIBS := $(LIB_DIR)/fakeram7_128x64.lib

# DFFHQx4 has no scan twin, so flops map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE)
FLOW_DONT_USE := $(DONT_USE)

# content stamps
# A stamp file changes only when the content of its inputs or settings
# changes, so a stage is redone on an edit and not on a touch.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# partition synthesis
THREAD_DIR := $(BUILD)/ifu_thread
THREAD_SYNTH_INPUTS := $(RTL_FILES) constraints/ifu_thread.func.sdc tools/synth.tcl tools/tools.mk
$(THREAD_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(THREAD_SYNTH_INPUTS),$(CELL_LIBS_SLOW) $(THREAD_SRAM_LIBS) $(SYNTH_DONT_USE))

$(THREAD_DIR)/synth/synth.v: $(THREAD_DIR)/synth.stamp
	@echo "synth: ifu_thread"
	$(call synth_run,$(THREAD_DIR)/synth,ifu_thread,constraints/ifu_thread.func.sdc,$(RTL_FILES),,$(CELL_LIBS_SLOW) $(THREAD_SRAM_LIBS))
	@grep -h "^cells\|^area\|^worst" $(THREAD_DIR)/synth/synth_results.txt

# top synthesis, with the partition as a black box
TOP_DIR := $(BUILD)/ifu_top
TOP_SYNTH_INPUTS := $(RTL_FILES) constraints/ifu_top.func.sdc tools/synth.tcl tools/tools.mk
$(TOP_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(CELL_LIBS_SLOW) $(TOP_SRAM_LIBS) $(SYNTH_DONT_USE))

$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth.stamp
	@echo "synth: ifu_top"
	$(call synth_run,$(TOP_DIR)/synth,ifu_top,constraints/ifu_top.func.sdc,$(RTL_FILES),ifu_thread,$(CELL_LIBS_SLOW) $(TOP_SRAM_LIBS))
	@grep -h "^cells\|^area\|^worst" $(TOP_DIR)/synth/synth_results.txt

synth: $(THREAD_DIR)/synth/synth.v $(TOP_DIR)/synth/synth.v

# partition layout through placement
THREAD_FLOW := $(THREAD_DIR)/flow
THREAD_RESULTS := $(THREAD_FLOW)/results/asap7/ifu_thread/base
THREAD_ARGS := flow/ifu_thread/config.mk $(THREAD_FLOW) ifu_thread $(THREAD_DIR)/synth/synth.v
COMMON_FLOW_SCRIPTS := flow/scripts/rules.tcl flow/scripts/pdn_util.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/parasitics.tcl flow/scripts/place_rules.tcl flow/scripts/export_placed.tcl scripts/utilization.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_pairs.tcl flow/scripts/spare_cells.tcl
THREAD_PLACE_INPUTS := $(THREAD_DIR)/synth/synth.v constraints/ifu_thread.func.sdc flow/ifu_thread/config.mk flow/spares.mk \
  $(COMMON_FLOW_SCRIPTS) $(wildcard flow/scripts/thread_*.tcl) tools/tools.mk
$(THREAD_DIR)/place.stamp: $(THREAD_DIR)/synth/synth.v FORCE
	$(call content_stamp,$(THREAD_PLACE_INPUTS),$(FLOW_DONT_USE) $(FLOW_THREADS))

$(THREAD_DIR)/placed.def: $(THREAD_DIR)/place.stamp
	@echo "place: ifu_thread"
	rm -rf $(THREAD_FLOW)
	mkdir -p $(THREAD_RESULTS)
	cp $(THREAD_DIR)/synth/synth.v $(THREAD_RESULTS)/1_2_yosys.v
	cp constraints/ifu_thread.func.sdc $(THREAD_RESULTS)/1_2_yosys.sdc
	$(call flow_run,$(THREAD_ARGS),place) > $(THREAD_DIR)/place.log 2>&1
	$(call flow_script,$(THREAD_ARGS),flow/scripts/export_placed.tcl,export) EXPORT_DIR=$(THREAD_DIR) > $(THREAD_DIR)/export.log 2>&1
	@grep -h "^export:" $(THREAD_DIR)/export.log

# partition layout from the clock tree to GDS
# Each call starts again at the clock tree, since the flow's own make does
# not see the hooks change.
$(THREAD_DIR)/final.def: $(THREAD_DIR)/placed.def flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/reset_delay.tcl \
  flow/scripts/scan_reorder.tcl flow/scripts/hold_classes.tcl flow/scripts/grt_prepare.tcl \
  tools/trunk_layers.tcl flow/scripts/export_final.tcl
	@echo "finish: ifu_thread"
	rm -f $(THREAD_RESULTS)/4_* $(THREAD_RESULTS)/5_* $(THREAD_RESULTS)/6_*
	$(call flow_run,$(THREAD_ARGS),finish) > $(THREAD_DIR)/finish.log 2>&1
	$(call flow_script,$(THREAD_ARGS),flow/scripts/export_final.tcl,export_final) EXPORT_DIR=$(THREAD_DIR) > $(THREAD_DIR)/export_final.log 2>&1
	cp $(THREAD_RESULTS)/6_final.gds $(THREAD_DIR)/ifu_thread.gds
	@grep -h "^export:" $(THREAD_DIR)/export_final.log

# partition abstract, one corner a session
# The views are written from the routed partition with its extracted
# parasitics.
$(THREAD_DIR)/abstract.stamp: $(THREAD_DIR)/final.def FORCE
	$(call content_stamp,$(THREAD_DIR)/final.def flow/scripts/write_abstract.tcl constraints/ifu_thread.func.sdc,)

$(THREAD_DIR)/ifu_thread.lef $(THREAD_DIR)/ifu_thread_slow.lib $(THREAD_DIR)/ifu_thread_fast.lib $(THREAD_DIR)/ifu_thread_typical.lib &: $(THREAD_DIR)/abstract.stamp
	@echo "abstract: ifu_thread"
	$(call flow_script,$(THREAD_ARGS),flow/scripts/write_abstract.tcl,abstract_slow) EXPORT_DIR=$(THREAD_DIR) \
	  VIEW_CORNER=slow > $(THREAD_DIR)/abstract_slow.log 2>&1
	$(call flow_script,$(THREAD_ARGS),flow/scripts/write_abstract.tcl,abstract_fast) EXPORT_DIR=$(THREAD_DIR) \
	  VIEW_CORNER=fast > $(THREAD_DIR)/abstract_fast.log 2>&1
	$(call flow_script,$(THREAD_ARGS),flow/scripts/write_abstract.tcl,abstract_typical) EXPORT_DIR=$(THREAD_DIR) \
	  VIEW_CORNER=typical > $(THREAD_DIR)/abstract_typical.log 2>&1

abstract: $(THREAD_DIR)/ifu_thread.lef

# top layout through placement, on the partition abstract
TOP_FLOW := $(TOP_DIR)/flow
TOP_RESULTS := $(TOP_FLOW)/results/asap7/ifu_top/base
TOP_ARGS := flow/ifu_top/config.mk $(TOP_FLOW) ifu_top $(TOP_DIR)/synth/synth.v
TOP_PLACE_INPUTS := $(TOP_DIR)/synth/synth.v constraints/ifu_top.func.sdc flow/ifu_top/config.mk flow/spares.mk \
  $(COMMON_FLOW_SCRIPTS) $(wildcard flow/scripts/top_*.tcl) tools/tools.mk $(THREAD_DIR)/ifu_thread.lef \
  $(THREAD_DIR)/ifu_thread_slow.lib $(THREAD_DIR)/ifu_thread_fast.lib
$(TOP_DIR)/place.stamp: $(TOP_DIR)/synth/synth.v $(THREAD_DIR)/ifu_thread.lef FORCE
	$(call content_stamp,$(TOP_PLACE_INPUTS),$(FLOW_DONT_USE) $(FLOW_THREADS))

$(TOP_DIR)/placed.def: $(TOP_DIR)/place.stamp
	@echo "place: ifu_top"
	rm -rf $(TOP_FLOW)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/ifu_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_run,$(TOP_ARGS),place) > $(TOP_DIR)/place.log 2>&1
	$(call flow_script,$(TOP_ARGS),flow/scripts/export_placed.tcl,export) EXPORT_DIR=$(TOP_DIR) > $(TOP_DIR)/export.log 2>&1
	@grep -h "^export:" $(TOP_DIR)/export.log

place: $(THREAD_DIR)/placed.def $(TOP_DIR)/placed.def

# the routed top that the rule report and the hand-off read
# A metal-only change of the top names its own level here, so that it goes
# through the same steps.
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_TOP_ARGS ?= $(TOP_ARGS)
HANDOFF_TOP_VARIANT ?= base
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/full-ifu_top

# top layout from the clock tree to GDS, merged with the partition's
$(TOP_DIR)/final.def: $(TOP_DIR)/placed.def $(THREAD_DIR)/ifu_thread.gds flow/scripts/cts_prepare.tcl flow/scripts/final_layers.tcl \
  flow/scripts/cts_repair.tcl flow/scripts/reset_delay.tcl tools/trunk_layers.tcl flow/scripts/route_repair.tcl tools/routed_repair.tcl \
  flow/scripts/export_final.tcl
	@echo "finish: ifu_top"
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call flow_run,$(TOP_ARGS),finish) > $(TOP_DIR)/finish.log 2>&1
	$(call flow_script,$(TOP_ARGS),flow/scripts/export_final.tcl,export_final) EXPORT_DIR=$(TOP_DIR) > $(TOP_DIR)/export_final.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/ifu_top.gds
	@grep -h "^export:" $(TOP_DIR)/export_final.log

finish: $(THREAD_DIR)/final.def $(TOP_DIR)/final.def

# manufacturability rule report of both routed levels
rules: $(THREAD_DIR)/final.def $(HANDOFF_TOP_DIR)/final.def
	$(call flow_script,$(THREAD_ARGS),scripts/rule_report.tcl,rule_report) > $(THREAD_DIR)/rule_report.log 2>&1; \
	  status=$$?; grep -h "^rules" $(THREAD_DIR)/rule_report.log; exit $$status
	$(call flow_script,$(HANDOFF_TOP_ARGS),scripts/rule_report.tcl,rule_report) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) \
	  > $(HANDOFF_TOP_DIR)/rule_report.log 2>&1; status=$$?; grep -h "^rules" $(HANDOFF_TOP_DIR)/rule_report.log; exit $$status

# pictures of the routed levels, and of their spare cells and groups
pictures: $(THREAD_DIR)/final.def $(TOP_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(THREAD_DIR)/final.def LAYOUT_PICTURE=$(THREAD_DIR)/ifu_thread_routed.png \
	  LAYOUT_RESOLUTION=0.05 openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(THREAD_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_DIR)/final.def LAYOUT_PICTURE=$(TOP_DIR)/ifu_top_routed.png \
	  LAYOUT_RESOLUTION=0.15 EXTRA_LEFS=$(THREAD_DIR)/ifu_thread.lef \
	  openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(TOP_DIR)/picture.log 2>&1
	python3 scripts/spare_picture.py $(THREAD_DIR)/final.def $(THREAD_DIR)/ifu_thread_spares.png --scale 10 \
	  --config flow/ifu_thread/config.mk --config flow/spares.mk $(addprefix --lef ,$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef)
	python3 scripts/spare_picture.py $(TOP_DIR)/final.def $(TOP_DIR)/ifu_top_spares.png --scale 4 \
	  --config flow/ifu_top/config.mk --config flow/spares.mk $(addprefix --lef ,$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  $(THREAD_DIR)/ifu_thread.lef)
PICTURE_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# checks for continuous integration
ci-flow: $(THREAD_DIR)/placed.def
	@echo "ci-flow: checking the placed partition"
	$(call flow_script,$(THREAD_ARGS),flow/scripts/flow_checks.tcl,flow_checks) > $(THREAD_DIR)/flow_checks.log 2>&1; \
	  status=$$?; grep -h "^check" $(THREAD_DIR)/flow_checks.log; exit $$status

equivalence: $(THREAD_DIR)/placed.def
	@echo "equivalence: placed partition against the RTL"
	$(call equivalence_thread,$(THREAD_DIR),$(RTL_FILES),$(CELL_LIBS_SLOW) $(SLVT_LIBS_SLOW) $(THREAD_SRAM_LIBS))

# The top is judged on its netlist, since its placed DEF needs the
# partition's views, which only a later stage should be trusted for.
early: $(THREAD_DIR)/placed.def $(TOP_DIR)/synth/synth.v
	signoff run signoff/ifu_thread.toml --early $(THREAD_DIR)/placed.def
	signoff run signoff/ifu_top.toml --early $(TOP_DIR)/synth/synth.v

# The top is placed on the routed partition's abstract, so CI checks the
# partition alone and the top is checked in the full build.
check-floorplan: check-floorplan-thread check-floorplan-top

check-floorplan-thread: $(THREAD_DIR)/placed.def
	$(call flow_script,$(THREAD_ARGS),scripts/check_floorplan.tcl,check_floorplan) > $(THREAD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^floorplan" $(THREAD_DIR)/check_floorplan.log; exit $$status

check-floorplan-top: $(TOP_DIR)/placed.def
	$(call flow_script,$(TOP_ARGS),scripts/check_floorplan.tcl,check_floorplan) > $(TOP_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^floorplan" $(TOP_DIR)/check_floorplan.log; exit $$status

# spare cells of both routed levels against their plan
# Both levels are checked before the target fails, and a level whose log
# has no PASS line fails. After a metal-only change, give a level its
# changed database and its change list, as in
#   make check-spares THREAD_SPARE_CHANGES=tests/eco/inverter_pair.changes \
#     THREAD_SPARE_ODB=build/eco/ifu_thread/flow/results/asap7/ifu_thread/eco/6_final.odb
# A level without a list is held to release 1.2.
THREAD_SPARE_ODB ?= $(THREAD_RESULTS)/6_final.odb
THREAD_SPARE_CHANGES ?=
TOP_SPARE_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_SPARE_CHANGES ?=

.PHONY: check-spares
check-spares: $(THREAD_DIR)/final.def $(TOP_DIR)/final.def
	status=0; \
	  $(call flow_script,$(THREAD_ARGS),scripts/check_spares.tcl,check_spares) CHECK_ODB=$(abspath $(THREAD_SPARE_ODB)) \
	    ECO_CHANGES=$(abspath $(THREAD_SPARE_CHANGES)) > $(THREAD_DIR)/check_spares.log 2>&1 || status=1; \
	  $(call flow_script,$(TOP_ARGS),scripts/check_spares.tcl,check_spares) CHECK_ODB=$(abspath $(TOP_SPARE_ODB)) \
	    ECO_CHANGES=$(abspath $(TOP_SPARE_CHANGES)) > $(TOP_DIR)/check_spares.log 2>&1 || status=1; \
	  for dir in $(THREAD_DIR) $(TOP_DIR); do \
	    echo "$$(basename $$dir):"; grep -h "^spares" $$dir/check_spares.log; \
	    if ! grep -q "^spares: PASS" $$dir/check_spares.log; then \
	      status=1; grep -q "^spares FAIL" $$dir/check_spares.log || echo "spares FAIL: no result, see $$dir/check_spares.log"; \
	    fi; \
	  done; exit $$status

# metal-only change trial on a copy of the routed partition
# The change runs as the flow variant eco in a work folder of its own, so
# that the partition's build is only read.
ECO_DIR := $(BUILD)/eco/ifu_thread
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/ifu_thread
ECO_ARGS := flow/ifu_thread/config.mk $(ECO_FLOW) ifu_thread $(THREAD_DIR)/synth/synth.v
ECO_CHANGES ?= tests/eco/inverter_pair.changes
ECO_THREADS ?= 4

.PHONY: eco-trial
eco-trial: FLOW_THREADS = $(ECO_THREADS)
eco-trial:
	@echo "eco: ifu_thread with $(ECO_CHANGES)"
	@test -s $(THREAD_RESULTS)/6_final.odb -a -s $(THREAD_DIR)/final.def || \
	  { echo "eco: FAIL no routed partition in $(THREAD_DIR)"; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS)/base
	cp $(THREAD_RESULTS)/6_final.odb $(THREAD_RESULTS)/6_final.sdc $(ECO_RESULTS)/base/
	cp $(THREAD_DIR)/final.def $(ECO_DIR)/start.def
	$(call flow_script,$(ECO_ARGS),flow/scripts/eco_metal.tcl,eco_metal) FLOW_VARIANT=eco \
	  ECO_CHANGES=$(abspath $(ECO_CHANGES)) > $(ECO_DIR)/eco_metal.log 2>&1; \
	  status=$$?; grep -h "^eco:" $(ECO_DIR)/eco_metal.log; exit $$status
	$(call flow_run,$(ECO_ARGS),do-6_report do-gds) FLOW_VARIANT=eco > $(ECO_DIR)/finish.log 2>&1
	$(call flow_script,$(ECO_ARGS),flow/scripts/export_final.tcl,export_final) FLOW_VARIANT=eco \
	  EXPORT_DIR=$(ECO_DIR) > $(ECO_DIR)/export_final.log 2>&1
	cp $(ECO_RESULTS)/eco/6_final.gds $(ECO_DIR)/ifu_thread.gds
	@grep -h "^export:" $(ECO_DIR)/export_final.log

# worst redirect-miss latency of the workload over many programs, test=workload or
# test=straight_workload (straight code only)
SWEEP_TEST ?= workload
SWEEP_FIRST ?= 1
SWEEP_LAST ?= 4000
SWEEP_DIR ?= $(BUILD)/measure/miss-sweep-$(SWEEP_TEST)
SWEEP_FILES := $(abspath $(RTL_FILES) $(sort $(wildcard models/*.sv)) \
  $(addprefix tb/,ifu_ref_model.sv ifu_tb_program.sv ifu_tb_env.sv ifu_tb.sv))

.PHONY: miss-sweep
miss-sweep:
	rm -rf $(SWEEP_DIR)
	mkdir -p $(SWEEP_DIR)
	@echo "sweep: test=$(SWEEP_TEST), seeds $(SWEEP_FIRST) to $(SWEEP_LAST), $(THREADS) at a time, logs in $(SWEEP_DIR)"
	@seq $(SWEEP_FIRST) $(SWEEP_LAST) | xargs -P $(THREADS) -I@ sh -c '$(call sweep_workload,$(SWEEP_FILES),$(SWEEP_TEST),@,$(SWEEP_DIR)/seed-@.log) || true'
	python3 scripts/miss_sweep.py --dir $(SWEEP_DIR) --first $(SWEEP_FIRST) --last $(SWEEP_LAST)

# sign-off checks that need only the sources, with an output folder each
bench:
	signoff run signoff/ifu_thread.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench-ifu_thread
	signoff run signoff/ifu_top.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench-ifu_top

mutants:
	signoff run signoff/ifu_thread.toml --only mutants -j 6 --out build/signoff/mutants-ifu_thread
	signoff run signoff/ifu_top.toml --only mutants -j 6 --out build/signoff/mutants-ifu_top

# loop state proof of partition mutant 100 of seed 4
# The run goes on when a task fails, because the controls must fail. Each
# task is judged from its own status and log.
LOOP_PROOF_DIR := $(BUILD)/proofs/loop_mutant
PROOF_THREADS ?= 2
LOOP_PROOF_PASS := prove prove_reset_only
LOOP_PROOF_FAIL := bmc_pc count_bit

prove-loop-mutant:
	@rm -rf $(LOOP_PROOF_DIR)
	python3 tests/proofs/loop_copies.py rtl/ifu_loop_state.sv $(LOOP_PROOF_DIR)
	cp rtl/ifu_pkg.sv tests/proofs/loop_miter.sv tests/proofs/loop_mutant.sby $(LOOP_PROOF_DIR)
	@echo "proof: running $(LOOP_PROOF_PASS) $(LOOP_PROOF_FAIL), log $(LOOP_PROOF_DIR)/sby.log"
	@cd $(LOOP_PROOF_DIR) && { sby -f -j $(PROOF_THREADS) loop_mutant.sby $(LOOP_PROOF_PASS) $(LOOP_PROOF_FAIL) \
	  > sby.log 2>&1; echo "proof: sby exit $$?"; }
	@sh tests/proofs/proof_results.sh $(LOOP_PROOF_DIR)/loop_mutant "$(LOOP_PROOF_PASS)" "$(LOOP_PROOF_FAIL)"

# Run the sign-off checks of the sources beside the layout checks, to keep CI
# near 20 minutes; their output is printed when both are done.
ci:
	@mkdir -p build
	@echo "ci: bench and mutants in the background, log build/ci-signoff.log"
	@$(MAKE) --no-print-directory bench mutants > build/ci-signoff.log 2>&1 & signoff_job=$$!; \
	  $(MAKE) --no-print-directory ci-flow equivalence early check-floorplan-thread; layout_status=$$?; \
	  wait $$signoff_job; signoff_status=$$?; \
	  cat build/ci-signoff.log; \
	  echo "ci: layout checks exit $$layout_status, sign-off checks exit $$signoff_status"; \
	  passed=0; failed=0; \
	  for status in $$layout_status $$signoff_status; do \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# four-state check of the control outputs
# Each level runs from its synthesized netlist, or from its RTL where the
# netlist has not been built.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
XCHECK_MACROS := models/fakeram7_128x64.sv models/fakeram7_64x256.sv models/fakeram7_64x28.sv
TOP_ONLY_RTL := $(addprefix rtl/,ifu_top.sv ifu_ahb_slave.sv ifu_config_regs.sv ifu_fetch_arbiter.sv \
  ifu_issue_scheduler.sv ifu_line_buffer.sv ifu_line_sram.sv ifu_redirect_input.sv ifu_reset_sync.sv \
  ifu_sync.sv ifu_top_round_robin.sv)

ifneq ($(wildcard $(TOP_DIR)/synth/synth.v),)
XCHECK_TOP := $(TOP_DIR)/synth/synth.v
XCHECK_TOP_NOTE := the top from $(TOP_DIR)/synth/synth.v
else
XCHECK_TOP := $(TOP_ONLY_RTL) rtl/ifu_clock_gate.sv
XCHECK_TOP_NOTE := the top from its RTL, since $(TOP_DIR)/synth/synth.v is missing
endif
ifneq ($(wildcard $(THREAD_DIR)/synth/synth.v),)
XCHECK_THREAD := $(THREAD_DIR)/synth/synth.v
XCHECK_THREAD_NOTE := the partition from $(THREAD_DIR)/synth/synth.v
else
XCHECK_THREAD := $(filter-out $(TOP_ONLY_RTL),$(RTL_FILES))
XCHECK_THREAD_NOTE := the partition from its RTL, since $(THREAD_DIR)/synth/synth.v is missing
endif
XCHECK_DESIGN := rtl/ifu_pkg.sv $(filter-out rtl/ifu_pkg.sv,$(sort $(XCHECK_TOP) $(XCHECK_THREAD)))

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: $(XCHECK_TOP_NOTE)"
	@echo "xcheck: $(XCHECK_THREAD_NOTE)"
	tclsh scripts/xcheck_cells.tcl $(XCHECK_DIR)/cells.v $(XCHECK_CELL_MODELS)
	$(call sim_four_state,$(XCHECK_DIR),ifu_xcheck_tb,$(XCHECK_CELL_MODELS) $(XCHECK_DIR)/cells.v \
	  $(XCHECK_MACROS) $(XCHECK_DESIGN) tb/ifu_xcheck_tb.sv)

# project checks on the routed levels
DFT_DIR := $(BUILD)/dft

# scan shift through every chain of both levels
SCAN_THREAD_NETLIST ?= $(THREAD_DIR)/final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final.v

.PHONY: scan-sim flat-timing

scan-sim:
	python3 scripts/scan_shift.py --top ifu_thread --netlist $(SCAN_THREAD_NETLIST) --out $(DFT_DIR)/scan/ifu_thread
	$(call scan_shift_sim,$(DFT_DIR)/scan/ifu_thread,ifu_thread)
	python3 scripts/scan_shift.py --top ifu_top --netlist $(SCAN_TOP_NETLIST) \
	  --partition-netlist $(SCAN_THREAD_NETLIST) --out $(DFT_DIR)/scan/ifu_top
	$(call scan_shift_sim,$(DFT_DIR)/scan/ifu_top,ifu_top)
	@echo "scan: PASS ifu_thread and ifu_top"

# flat timing of the top with the partition's netlist in each copy
# Each level's netlist and parasitics come from its whole sign-off run.
FLAT_THREAD_OUT ?= $(BUILD)/signoff/full-ifu_thread
FLAT_TOP_OUT ?= $(BUILD)/signoff/full-ifu_top
FLAT_THREAD_NETLIST ?= $(FLAT_THREAD_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_THREAD_PARASITICS ?= $(FLAT_THREAD_OUT)/parasitics
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_OUT)/parasitics
FLAT_THREADS ?= 1
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_STATUS := $(patsubst %,$(DFT_DIR)/flat/%.status,$(FLAT_SESSIONS))

# One session a corner, so that no view of one corner leaks into the other.
# Each session records its exit status, so that make -j runs them side by side
# and the summary still sees every one.
$(DFT_DIR)/flat/%.status: FORCE
	@mkdir -p $(@D)
	@echo "flat: $* started, log $(@D)/$*.log"
	@session=$*; corner=$${session#*-}; process=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	  FLAT_MODE=$${session%-*} FLAT_CORNER=$$corner FLAT_THREAD_NETLIST=$(FLAT_THREAD_NETLIST) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_THREAD_SPEF=$(FLAT_THREAD_PARASITICS)/$$process.spef \
	  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$process.spef \
	  FLAT_SIGNOFF_SDC=$(FLAT_TOP_OUT)/timing/$${session%-*}/$$process/effective.sdc FLAT_THROUGH="$(FLAT_THROUGH)" \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1; echo $$? > $@

flat-timing: $(FLAT_STATUS)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  log=$(DFT_DIR)/flat/$$session.log; grep -h "^flat: .*\(WNS\|FAIL\|PASS\)" $$log; \
	  if [ "$$(cat $(DFT_DIR)/flat/$$session.status)" != 0 ]; then \
	    status=1; grep -q "^flat: FAIL" $$log || echo "flat: FAIL $$session, see $$log"; \
	  fi; \
	done; exit $$status

# whole sign-off of both levels, then the project's own checks and the views
# Every step runs, and the summary fails if any of them failed. RELEASE=1
# applies the release bars, and RECORD=1 writes the figures into
# runs/signoff.csv instead of comparing them.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_STEPS := signoff-ifu_thread signoff-ifu_top rules scan-sim xcheck check-floorplan check-spares check-budgets flat-timing \
  handoff crosstalk-extract crosstalk-external crosstalk-delay glitch-threshold crosstalk-glitch check-cases \
  prove-loop-mutant

signoff: finish
	@mkdir -p $(BUILD)/steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step, log build/steps/$$step.log"; \
	  if [ $$step = flat-timing ]; then jobs="-j 4"; else jobs=; fi; \
	  $(MAKE) --no-print-directory $$jobs $$step > $(BUILD)/steps/$$step.log 2>&1; result=$$?; \
	  tail -n 3 $(BUILD)/steps/$$step.log | sed "s/^/  /"; \
	  echo "signoff: $$step exit $$result"; echo $$result > $(BUILD)/steps/$$step.status; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	for step in $(SIGNOFF_STEPS); do echo "signoff: $$step $$( [ "$$(cat $(BUILD)/steps/$$step.status)" = 0 ] && echo passed || echo FAILED )"; done; \
	exit $$status

.PHONY: signoff-ifu_thread signoff-ifu_top
signoff-ifu_thread: $(THREAD_DIR)/final.def
	signoff run signoff/ifu_thread.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full-ifu_thread

signoff-ifu_top: $(TOP_DIR)/final.def
	signoff run signoff/ifu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full-ifu_top

# static drop maps of the top from its sign-off run, and the partition's
# cells added after placement, for the run records
.PHONY: drop-maps added-cells
drop-maps:
	python3 scripts/drop_map.py $(FLAT_TOP_OUT)/ir/VDD.voltage.csv $(TOP_DIR)/drop_vdd.png
	python3 scripts/drop_map.py --ground $(FLAT_TOP_OUT)/ir/VSS.voltage.csv $(TOP_DIR)/drop_vss.png

added-cells: $(THREAD_DIR)/final.def $(TOP_DIR)/final.def
	$(call flow_script,$(THREAD_ARGS),scripts/added_cells.tcl,added_cells) PLACED_DEF=$(THREAD_DIR)/placed.def \
	  > $(THREAD_DIR)/added_cells.log 2>&1; status=$$?; echo "ifu_thread:"; grep -h "^added" $(THREAD_DIR)/added_cells.log; \
	  test $$status -eq 0 || exit $$status
	$(call flow_script,$(TOP_ARGS),scripts/added_cells.tcl,added_cells) PLACED_DEF=$(TOP_DIR)/placed.def \
	  > $(TOP_DIR)/added_cells.log 2>&1; status=$$?; echo "ifu_top:"; grep -h "^added" $(TOP_DIR)/added_cells.log; exit $$status

# census of the top's repairs, stage by stage
# Another run's layout is read with CENSUS_RESULTS, CENSUS_LOGS and
# CENSUS_PARTITION_LIB pointing at its build.
CENSUS_RESULTS ?= $(TOP_RESULTS)
CENSUS_LOGS ?= $(TOP_FLOW)/logs/asap7/ifu_top/base
CENSUS_PARTITION_LIB ?= $(THREAD_DIR)/ifu_thread_slow.lib
CENSUS_DIR ?= $(TOP_DIR)/census
CENSUS_STAGES := 3_3_place_gp 3_4_place_resized 3_place 4_1_cts 5_1_grt 5_2_route 6_final
CENSUS_BUFFERS := BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
CENSUS_ENV := CENSUS_RESULTS=$(abspath $(CENSUS_RESULTS)) CENSUS_DIR=$(abspath $(CENSUS_DIR))
.PHONY: repair-census
repair-census:
	@rm -rf $(CENSUS_DIR); mkdir -p $(CENSUS_DIR)
	@for stage in $(CENSUS_STAGES); do \
	  $(call flow_script,$(TOP_ARGS),scripts/repair_census.tcl,census_$$stage) $(CENSUS_ENV) CENSUS_STAGE=$$stage \
	    > $(CENSUS_DIR)/$$stage.log 2>&1; status=$$?; grep -h "^census" $(CENSUS_DIR)/$$stage.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^census: $$stage .* nets" $(CENSUS_DIR)/$$stage.log; then \
	    echo "census: FAIL $$stage, see $(CENSUS_DIR)/$$stage.log"; exit 1; fi; \
	done
	@$(call flow_script,$(TOP_ARGS),scripts/repeater_reach.tcl,census_reach) REACH_DIR=$(abspath $(CENSUS_DIR))/reach \
	  REACH_RC_FILE=$(PLATFORM_DIR)/setRC.tcl REACH_LIB=$(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(CELL_LIBS_SLOW)) \
	  REACH_SLEW_MARGIN=20 REACH_BUFFERS="$(CENSUS_BUFFERS)" > $(CENSUS_DIR)/reach.log 2>&1; status=$$?; \
	  grep -h "^census" $(CENSUS_DIR)/reach.log; test $$status -eq 0 -a -s $(CENSUS_DIR)/reach/reach.txt || \
	  { echo "census: FAIL repeater reach, see $(CENSUS_DIR)/reach.log"; exit 1; }
	@$(call flow_script,$(TOP_ARGS),scripts/routed_slews.tcl,census_slews) $(CENSUS_ENV) \
	  CENSUS_LIBS="$(CELL_LIBS_SLOW) $(SLVT_LIBS_SLOW) $(TOP_SRAM_LIBS) $(abspath $(CENSUS_PARTITION_LIB))" \
	  > $(CENSUS_DIR)/slews.log 2>&1; status=$$?; grep -h "^census" $(CENSUS_DIR)/slews.log; \
	  test $$status -eq 0 && grep -q "^census: routed" $(CENSUS_DIR)/slews.log || \
	  { echo "census: FAIL routed slews, see $(CENSUS_DIR)/slews.log"; exit 1; }
	@python3 scripts/repair_census.py $(CENSUS_DIR) --log $(CENSUS_LOGS)/5_1_grt.log --reach $(CENSUS_DIR)/reach/reach.txt

# hold paths of the routed partition against sign-off's view, and the
# earliest arrivals at the partitions' pins in the top
HOLD_SIGNOFF_DIR ?= $(BUILD)/signoff/full-ifu_thread
.PHONY: hold-paths
hold-paths: $(THREAD_DIR)/final.def $(TOP_DIR)/final.def
	$(call flow_script,$(THREAD_ARGS),scripts/hold_paths.tcl,hold_paths) HOLD_DIR=$(THREAD_DIR)/hold_paths \
	  HOLD_SIGNOFF_DIR=$(abspath $(HOLD_SIGNOFF_DIR)) HOLD_TOP_RESULTS=$(TOP_RESULTS) \
	  HOLD_TOP_SDC=$(PROJECT_ROOT)/constraints/ifu_top.func.sdc \
	  HOLD_TOP_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(THREAD_DIR)/ifu_thread_fast.lib" \
	  > $(THREAD_DIR)/hold_paths.log 2>&1; status=$$?; grep -h "^hold" $(THREAD_DIR)/hold_paths.log; exit $$status

# hold cells of a routed top by launch and capture pair
# Point the MEASURE_ variables at another build to measure it; only its
# databases and views are read.
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_NAME ?= ifu_top
MEASURE_TOP_RESULTS ?= $(TOP_RESULTS)
MEASURE_TOP_PLACED ?= $(TOP_DIR)/placed.def
MEASURE_PARTITION_DIR ?= $(THREAD_DIR)
MEASURE_TOP_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(MEASURE_PARTITION_DIR)/ifu_thread_fast.lib
.PHONY: top-hold
top-hold:
	@mkdir -p $(MEASURE_DIR)/$(MEASURE_NAME)
	@echo "top-hold: $(MEASURE_TOP_RESULTS), log $(MEASURE_DIR)/$(MEASURE_NAME)/top_hold.log"
	$(call flow_script,$(TOP_ARGS),scripts/top_hold.tcl,top_hold) TOP_HOLD_DIR=$(MEASURE_DIR)/$(MEASURE_NAME) \
	  TOP_HOLD_ODB=$(MEASURE_TOP_RESULTS)/6_final.odb TOP_HOLD_SPEF=$(MEASURE_TOP_RESULTS)/6_final.spef \
	  TOP_HOLD_PLACED_DEF=$(MEASURE_TOP_PLACED) TOP_HOLD_SDC=$(PROJECT_ROOT)/constraints/ifu_top.func.sdc \
	  TOP_HOLD_LIBS="$(MEASURE_TOP_LIBS)" > $(MEASURE_DIR)/$(MEASURE_NAME)/top_hold.log 2>&1; \
	  status=$$?; grep -h "^top-hold" $(MEASURE_DIR)/$(MEASURE_NAME)/top_hold.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^top-hold: done" $(MEASURE_DIR)/$(MEASURE_NAME)/top_hold.log; then \
	    grep -q "^top-hold: FAIL" $(MEASURE_DIR)/$(MEASURE_NAME)/top_hold.log || \
	      echo "top-hold: FAIL no result, see $(MEASURE_DIR)/$(MEASURE_NAME)/top_hold.log"; exit 1; fi

# earliest arrivals at the partitions' inputs in both modes, against the
# partition's minimum input delay of 0
.PHONY: port-arrivals
port-arrivals:
	@mkdir -p $(MEASURE_DIR)/$(MEASURE_NAME)
	@for mode in func shift; do \
	  echo "ports: $$mode, log $(MEASURE_DIR)/$(MEASURE_NAME)/ports_$$mode.log"; \
	  $(call flow_script,$(TOP_ARGS),scripts/hold_paths.tcl,hold_paths_top) HOLD_ROLE=top \
	    HOLD_DIR=$(MEASURE_DIR)/$(MEASURE_NAME)/ports_$$mode HOLD_TOP_RESULTS=$(MEASURE_TOP_RESULTS) \
	    HOLD_TOP_SDC=$(PROJECT_ROOT)/constraints/ifu_top.$$mode.sdc HOLD_TOP_LIBS="$(MEASURE_TOP_LIBS)" \
	    > $(MEASURE_DIR)/$(MEASURE_NAME)/ports_$$mode.log 2>&1 || \
	    { grep -h "^hold" $(MEASURE_DIR)/$(MEASURE_NAME)/ports_$$mode.log; echo "ports: FAIL $$mode session"; exit 1; }; \
	  grep -h "^hold" $(MEASURE_DIR)/$(MEASURE_NAME)/ports_$$mode.log; \
	done
	python3 scripts/port_arrivals.py --view $(MEASURE_PARTITION_DIR)/ifu_thread_fast.lib --netlist $(MEASURE_PARTITION_DIR)/final.v \
	  --mode func=$(MEASURE_DIR)/$(MEASURE_NAME)/ports_func/top_pins.tsv \
	  --mode shift=$(MEASURE_DIR)/$(MEASURE_NAME)/ports_shift/top_pins.tsv > $(MEASURE_DIR)/$(MEASURE_NAME)/ports.txt; \
	  status=$$?; cat $(MEASURE_DIR)/$(MEASURE_NAME)/ports.txt; exit $$status

# power by component of both levels from their sign-off runs, with the cells
# added after placement as a component of their own
# The assumed SRAM powers are sign-off's own, and the top takes the
# partition's total for each of its four copies.
MEASURE_THREAD_SIGNOFF ?= $(BUILD)/signoff/full-ifu_thread
MEASURE_TOP_SIGNOFF ?= $(BUILD)/signoff/full-ifu_top
MEASURE_THREAD_PLACED ?= $(THREAD_DIR)/placed.def
macro_power = $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/--add \1=\2/p' signoff/$(1).limits.toml)
.PHONY: repair-power
repair-power:
	@mkdir -p $(MEASURE_DIR)/$(MEASURE_NAME)
	@set -e; for level in ifu_thread ifu_top; do \
	  if [ $$level = ifu_thread ]; then signoff_dir=$(MEASURE_THREAD_SIGNOFF); placed=$(MEASURE_THREAD_PLACED); \
	    adds="$(call macro_power,ifu_thread)"; \
	  else signoff_dir=$(MEASURE_TOP_SIGNOFF); placed=$(MEASURE_TOP_PLACED); \
	    adds="$(call macro_power,ifu_top) --add ifu_thread=$$thread_mw"; fi; \
	  out=$(MEASURE_DIR)/$(MEASURE_NAME)/power_$$level; \
	  echo "power: $$level from $$signoff_dir"; \
	  python3 scripts/repair_list.py --placed $$placed --netlist $$signoff_dir/layout/final.v --out $$out.list; \
	  python3 scripts/repair_list.py --placed $$placed --netlist $$signoff_dir/layout/final.v --out $$out.hold.list --hold-only; \
	  python3 scripts/power_split.py $$signoff_dir/power/instances.tsv --repair-list $$out.list $$adds > $$out.txt; \
	  cat $$out.txt; \
	  python3 scripts/power_split.py $$signoff_dir/power/instances.tsv --repair-list $$out.hold.list $$adds > $$out.hold.txt; \
	  echo "power: $$level hold cells alone: $$(grep '^repair buffers' $$out.hold.txt)"; \
	  thread_mw=$$(awk '/^total with additions/ { print $$NF }' $$out.txt); \
	done

# partition input budgets against the earliest arrivals in the routed top
# Both levels are read at the fast corner in each mode, one session each,
# and the partition is read with and without its port drivers.
BUDGET_TOP_RESULTS ?= $(TOP_RESULTS)
BUDGET_THREAD_RESULTS ?= $(THREAD_RESULTS)
BUDGET_THREAD_LIB ?= $(THREAD_DIR)/ifu_thread_fast.lib
BUDGET_TOML ?= signoff/ifu_thread.toml
BUDGET_CONSTRAINTS ?= constraints
BUDGET_DIR ?= $(THREAD_DIR)/budgets

# budget_check LEVEL DIR TOML CONSTRAINTS
define budget_check
	rm -rf $(2)
	@mkdir -p $(2)
	@status=0; for session in partition:func:1 partition:func:0 partition:shift:1 partition:shift:0 top:func:1 top:shift:1; do \
	  role=$${session%%:*}; mode=$${session#*:}; drivers=$${mode#*:}; mode=$${mode%:*}; \
	  echo "budgets: $$role $$mode session, log $(2)/$$role-$$mode-$$drivers.log"; \
	  $(call flow_script,$(1),scripts/budget_arrivals.tcl,budget_arrivals) BUDGET_ROLE=$$role BUDGET_MODE=$$mode \
	    BUDGET_DRIVERS=$$drivers BUDGET_DIR=$(abspath $(2)) BUDGET_CONSTRAINTS=$(abspath $(4)) \
	    BUDGET_THREAD_RESULTS=$(abspath $(BUDGET_THREAD_RESULTS)) BUDGET_TOP_RESULTS=$(abspath $(BUDGET_TOP_RESULTS)) \
	    BUDGET_TOP_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(abspath $(BUDGET_THREAD_LIB))" \
	    > $(2)/$$role-$$mode-$$drivers.log 2>&1 || status=1; \
	  grep -h "^budgets:" $(2)/$$role-$$mode-$$drivers.log; \
	done; test $$status -eq 0
	python3 scripts/check_budgets.py --toml $(3) --tables $(2)
endef

.PHONY: check-budgets
check-budgets: $(THREAD_DIR)/final.def
	$(call budget_check,$(THREAD_ARGS),$(BUDGET_DIR),$(BUDGET_TOML),$(BUDGET_CONSTRAINTS))

# hand-off views of both routed levels, the partition first
# The SPEF of each corner is sign-off's own extraction, and the partition's
# Liberty is the view that the top was built and signed off with.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_SESSIONS := func-slow func-fast shift-slow shift-fast
PYTHON_EXE ?= python3
HANDOFF_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp
HANDOFF_SRAM_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeram7_128x64.lef fakeram7_64x256.lef fakeram7_64x28.lef)
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff_layout.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt

handoff: $(THREAD_DIR)/final.def $(HANDOFF_TOP_DIR)/final.def rules
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/ifu_thread $(HANDOFF_DIR)/ifu_top
	$(call flow_script,$(THREAD_ARGS),scripts/handoff_views.tcl,handoff_views) HANDOFF_DIR=$(HANDOFF_DIR)/ifu_thread \
	  HANDOFF_EXACT_LAYERS="M6 M7 M8 M9" > $(HANDOFF_DIR)/ifu_thread/views.log 2>&1
	$(PYTHON_EXE) scripts/handoff_gds.py --top ifu_thread --gds $(THREAD_DIR)/ifu_thread.gds \
	  --out $(HANDOFF_DIR)/ifu_thread/ifu_thread.gds --lef $(HANDOFF_DIR)/ifu_thread/ifu_thread.lef $(HANDOFF_SRAM_LEFS) \
	  --layers $(HANDOFF_LAYERS) > $(HANDOFF_DIR)/ifu_thread/gds.log 2>&1
	$(call flow_script,$(HANDOFF_TOP_ARGS),scripts/handoff_views.tcl,handoff_views) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) \
	  HANDOFF_DIR=$(HANDOFF_DIR)/ifu_top HANDOFF_EXACT_LAYERS="M6 M7 M8 M9" HANDOFF_DEF=$(HANDOFF_TOP_DIR)/final.def \
	  HANDOFF_BLOCK_LEFS=$(HANDOFF_DIR)/ifu_thread/ifu_thread.lef > $(HANDOFF_DIR)/ifu_top/views.log 2>&1
	$(PYTHON_EXE) scripts/handoff_gds.py --top ifu_top --gds $(HANDOFF_TOP_DIR)/ifu_top.gds \
	  --out $(HANDOFF_DIR)/ifu_top/ifu_top.gds --lef $(HANDOFF_DIR)/ifu_top/ifu_top.lef \
	  --lef $(HANDOFF_DIR)/ifu_thread/ifu_thread.lef $(HANDOFF_SRAM_LEFS) --layers $(HANDOFF_LAYERS) \
	  > $(HANDOFF_DIR)/ifu_top/gds.log 2>&1
	@grep -h "^handoff: \(die\|notch\|M[0-9]\|instances\)" $(HANDOFF_DIR)/ifu_thread/views.log $(HANDOFF_DIR)/ifu_top/views.log
	$(HANDOFF_CHECK) --level ifu_thread --lef $(HANDOFF_DIR)/ifu_thread/ifu_thread.lef \
	  --gds $(HANDOFF_DIR)/ifu_thread/ifu_thread.gds --def $(THREAD_DIR)/final.def --free M6:5:outline \
	  > $(HANDOFF_DIR)/ifu_thread/check.log 2>&1; \
	  status=$$?; grep -h "FAIL\|PASS" $(HANDOFF_DIR)/ifu_thread/check.log; exit $$status
	$(HANDOFF_CHECK) --level ifu_top --lef $(HANDOFF_DIR)/ifu_top/ifu_top.lef \
	  --gds $(HANDOFF_DIR)/ifu_top/ifu_top.gds --def $(HANDOFF_TOP_DIR)/final.def --notch \
	  --block-def ifu_thread=$(THREAD_DIR)/final.def --free M7:4:outline --free M6:5:ifu_thread \
	  > $(HANDOFF_DIR)/ifu_top/check.log 2>&1; \
	  status=$$?; grep -h "FAIL\|PASS" $(HANDOFF_DIR)/ifu_top/check.log; exit $$status
	cp $(HANDOFF_SIGNOFF)/full-ifu_thread/parasitics/SS.spef $(HANDOFF_DIR)/ifu_thread/ifu_thread_slow.spef
	cp $(HANDOFF_SIGNOFF)/full-ifu_thread/parasitics/FF.spef $(HANDOFF_DIR)/ifu_thread/ifu_thread_fast.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_DIR)/ifu_top/ifu_top_slow.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef $(HANDOFF_DIR)/ifu_top/ifu_top_fast.spef
	cp $(THREAD_DIR)/ifu_thread_slow.lib $(THREAD_DIR)/ifu_thread_fast.lib $(HANDOFF_DIR)/ifu_thread/
	$(call flow_script,$(HANDOFF_TOP_ARGS),scripts/handoff_liberty.tcl,handoff_liberty_slow) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) \
	  HANDOFF_DIR=$(HANDOFF_DIR)/ifu_top \
	  VIEW_CORNER=slow HANDOFF_SPEF=$(HANDOFF_DIR)/ifu_top/ifu_top_slow.spef > $(HANDOFF_DIR)/ifu_top/liberty_slow.log 2>&1
	$(call flow_script,$(HANDOFF_TOP_ARGS),scripts/handoff_liberty.tcl,handoff_liberty_fast) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) \
	  HANDOFF_DIR=$(HANDOFF_DIR)/ifu_top \
	  VIEW_CORNER=fast HANDOFF_SPEF=$(HANDOFF_DIR)/ifu_top/ifu_top_fast.spef > $(HANDOFF_DIR)/ifu_top/liberty_fast.log 2>&1
	HANDOFF_LEVEL=ifu_thread HANDOFF_DIR=$(HANDOFF_DIR)/ifu_thread HANDOFF_DEF=$(THREAD_DIR)/final.def \
	  HANDOFF_SLOW_SPEF=$(HANDOFF_DIR)/ifu_thread/ifu_thread_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF_DIR)/ifu_thread/ifu_thread_fast.spef \
	  openroad -no_splash -no_init -threads 4 -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/ifu_thread/sdc.log 2>&1; \
	  status=$$?; grep -h "^handoff:" $(HANDOFF_DIR)/ifu_thread/sdc.log; exit $$status
	HANDOFF_LEVEL=ifu_top HANDOFF_DIR=$(HANDOFF_DIR)/ifu_top HANDOFF_DEF=$(HANDOFF_TOP_DIR)/final.def HANDOFF_LEFS=$(THREAD_DIR)/ifu_thread.lef \
	  HANDOFF_SLOW_LIBS=$(HANDOFF_DIR)/ifu_thread/ifu_thread_slow.lib HANDOFF_FAST_LIBS=$(HANDOFF_DIR)/ifu_thread/ifu_thread_fast.lib \
	  HANDOFF_SLOW_SPEF=$(HANDOFF_DIR)/ifu_top/ifu_top_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF_DIR)/ifu_top/ifu_top_fast.spef \
	  openroad -no_splash -no_init -threads 4 -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/ifu_top/sdc.log 2>&1; \
	  status=$$?; grep -h "^handoff:" $(HANDOFF_DIR)/ifu_top/sdc.log; exit $$status
	@status=0; for level in ifu_thread ifu_top; do for session in $(HANDOFF_SESSIONS); do \
	  corner=$${session#*-}; log=$(HANDOFF_DIR)/$$level/sdc_check_$$session.log; \
	  signoff_dir=$$(if [ $$level = ifu_top ]; then echo $(HANDOFF_TOP_SIGNOFF); else echo $(HANDOFF_SIGNOFF)/full-$$level; fi); \
	  HANDOFF_LEVEL=$$level HANDOFF_MODE=$${session%-*} HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/$$level \
	  HANDOFF_LIBS="$$(if [ $$level = ifu_top ]; then echo $(HANDOFF_DIR)/ifu_thread/ifu_thread_$$corner.lib; fi)" \
	  HANDOFF_NETLIST=$$signoff_dir/layout/final.v SIGNOFF_REPORT=$$signoff_dir/report.json \
	  sta -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $$log 2>&1; result=$$?; \
	  grep -h "^handoff-check: .*\(worst\|sign-off\|FAIL\|PASS\)" $$log; \
	  if [ $$result -ne 0 ] || ! grep -q "^handoff-check: .*: PASS$$" $$log; then \
	    status=1; grep -q "^handoff-check: .*FAIL" $$log || echo "handoff-check: FAIL $$level $$session, see $$log"; \
	  fi; \
	done; done; exit $$status
	{ grep -h "^rules" $(THREAD_DIR)/rule_report.log; cat $(THREAD_FLOW)/reports/asap7/ifu_thread/base/rule_report.txt; } \
	  > $(HANDOFF_DIR)/ifu_thread/ifu_thread_rules.rpt
	{ grep -h "^rules" $(HANDOFF_TOP_DIR)/rule_report.log; \
	  cat $(HANDOFF_TOP_DIR)/flow/reports/asap7/ifu_top/$(HANDOFF_TOP_VARIANT)/rule_report.txt; } > $(HANDOFF_DIR)/ifu_top/ifu_top_rules.rpt
	@status=0; for level in ifu_thread ifu_top; do for view in .gds .lef .v .pg.v _slow.lib _fast.lib _slow.spef _fast.spef \
	  .func.sdc .shift.sdc _rules.rpt; do \
	  file=$(HANDOFF_DIR)/$$level/$$level$$view; \
	  if [ -s $$file ]; then echo "handoff: wrote $$file, $$(stat -c %s $$file) bytes"; \
	  else echo "handoff: FAIL $$file is missing or empty"; status=1; fi; \
	done; done; exit $$status

clean:
	rm -rf $(THREAD_DIR) $(TOP_DIR)

FORCE:

include eco/eco.mk
include crosstalk/crosstalk.mk
include tests/cases.mk
