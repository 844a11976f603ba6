# Medaka-IFU build

PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTH_THREADS ?= $(THREADS)
FLOW_THREADS ?= $(THREADS)
EQCHECK_THREADS ?= 4

include tools/tools.mk

.PHONY: all synth place bench mutants ci ci-flow eqcheck early check-floorplan abstract clean FORCE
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
  flow/scripts/parasitics.tcl flow/scripts/place_rules.tcl flow/scripts/export_placed.tcl scripts/utilization.tcl
THREAD_PLACE_INPUTS := $(THREAD_DIR)/synth/synth.v constraints/ifu_thread.func.sdc flow/ifu_thread/config.mk \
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

# partition abstract, one corner a session
$(THREAD_DIR)/abstract.stamp: $(THREAD_DIR)/placed.def FORCE
	$(call content_stamp,$(THREAD_DIR)/placed.def flow/scripts/write_abstract.tcl constraints/ifu_thread.func.sdc,)

$(THREAD_DIR)/ifu_thread.lef $(THREAD_DIR)/ifu_thread_slow.lib $(THREAD_DIR)/ifu_thread_fast.lib &: $(THREAD_DIR)/abstract.stamp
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
TOP_PLACE_INPUTS := $(TOP_DIR)/synth/synth.v constraints/ifu_top.func.sdc flow/ifu_top/config.mk \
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

# checks for continuous integration
ci-flow: $(THREAD_DIR)/placed.def
	@echo "ci-flow: checking the placed partition"
	$(call flow_script,$(THREAD_ARGS),flow/scripts/flow_checks.tcl,flow_checks) > $(THREAD_DIR)/flow_checks.log 2>&1; \
	  status=$$?; grep -h "^check" $(THREAD_DIR)/flow_checks.log; exit $$status

eqcheck: $(THREAD_DIR)/placed.def
	@echo "eqcheck: placed partition against the RTL"
	$(call eqcheck_thread,$(THREAD_DIR),$(RTL_FILES),$(CELL_LIBS_SLOW) $(SLVT_LIBS_SLOW) $(THREAD_SRAM_LIBS))

# The top is judged on its netlist, since its placed DEF needs the
# partition's views, which only a later stage should be trusted for.
early: $(THREAD_DIR)/placed.def $(TOP_DIR)/synth/synth.v
	signoff run signoff/ifu_thread.toml --early $(THREAD_DIR)/placed.def
	signoff run signoff/ifu_top.toml --early $(TOP_DIR)/synth/synth.v

check-floorplan: $(THREAD_DIR)/placed.def $(TOP_DIR)/placed.def
	$(call flow_script,$(THREAD_ARGS),scripts/check_floorplan.tcl,check_floorplan) > $(THREAD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^floorplan" $(THREAD_DIR)/check_floorplan.log; exit $$status
	$(call flow_script,$(TOP_ARGS),scripts/check_floorplan.tcl,check_floorplan) > $(TOP_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h "^floorplan" $(TOP_DIR)/check_floorplan.log; exit $$status

# sign-off checks that need only the sources, with an output folder each
bench:
	signoff run signoff/ifu_thread.toml --only lock,design,bench -j 4 --out build/signoff/bench-ifu_thread
	signoff run signoff/ifu_top.toml --only lock,design,bench,goals -j 4 --out build/signoff/bench-ifu_top

mutants:
	signoff run signoff/ifu_thread.toml --only mutants -j 8 --out build/signoff/mutants-ifu_thread
	signoff run signoff/ifu_top.toml --only mutants -j 8 --out build/signoff/mutants-ifu_top

ci: bench mutants ci-flow eqcheck early check-floorplan

clean:
	rm -rf $(THREAD_DIR) $(TOP_DIR)

FORCE:
