# Release 1.3: metal-only change of the routed top

# The patched RTL and bench are copies under build/eco/src, so that rtl/ and
# tb/ stay those of release 1.2.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB_FILES := $(addprefix $(ECO_SRC)/tb/,ifu_ref_model.sv ifu_tb_program.sv ifu_tb_env.sv ifu_tb.sv ifu_xcheck_tb.sv)

$(ECO_SRC)/stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),)

# apply every patch to fresh copies
$(ECO_SRC)/applied: $(ECO_SRC)/stamp
	@echo "eco: patching copies of rtl/ and tb/ with $(ECO_PATCHES)"
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# synthesis of the patched top, the reference of the equivalence check
ECO_TOP_DIR := $(BUILD)/eco/ifu_top
$(ECO_TOP_DIR)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL_FILES) constraints/ifu_top.func.sdc tools/synth.tcl tools/tools.mk,$(CELL_LIBS_SLOW) $(TOP_SRAM_LIBS) $(SYNTH_DONT_USE))

$(ECO_TOP_DIR)/synth/synth.v: $(ECO_TOP_DIR)/synth.stamp
	@echo "synth: ifu_top, patched"
	$(call synth_run,$(ECO_TOP_DIR)/synth,ifu_top,constraints/ifu_top.func.sdc,$(ECO_RTL_FILES),ifu_thread,$(CELL_LIBS_SLOW) $(TOP_SRAM_LIBS))
	@grep -h "^cells\|^area\|^worst" $(ECO_TOP_DIR)/synth/synth_results.txt

.PHONY: eco-synth
eco-synth: $(ECO_TOP_DIR)/synth/synth.v

# change list from the difference of the two syntheses and the spare plan
# The list is checked against the patched synthesis on a copy of the routed
# netlist before it is written.
ECO_TOP_PLAN := eco/cache_disable.plan
ECO_TOP_CHANGES := $(ECO_TOP_DIR)/changes.txt
ECO_CHECK_LIBS := $(CELL_LIBS_SLOW) $(SLVT_LIBS_SLOW)

$(ECO_TOP_CHANGES): $(ECO_TOP_DIR)/synth/synth.v $(TOP_SYNTH_INPUTS) $(TOP_DIR)/final.def $(ECO_TOP_PLAN) scripts/eco_changes.py
	@echo "eco: change list for ifu_top from $(ECO_TOP_PLAN)"
	python3 scripts/eco_changes.py --old $(TOP_DIR)/synth/synth.v --new $(ECO_TOP_DIR)/synth/synth.v \
	  --routed $(TOP_DIR)/final.v --plan $(ECO_TOP_PLAN) $(addprefix --lib ,$(CELL_LIBS_SLOW)) \
	  $(addprefix --check-lib ,$(ECO_CHECK_LIBS)) --out $@.new > $(ECO_TOP_DIR)/changes.log 2>&1; \
	  status=$$?; grep -h "^eco-changes: \(difference\|the \|wrote\|FAIL\|PASS\)" $(ECO_TOP_DIR)/changes.log; \
	  test $$status -eq 0 && grep -q "^eco-changes: PASS" $(ECO_TOP_DIR)/changes.log
	mv $@.new $@

.PHONY: eco-changes
eco-changes: $(ECO_TOP_CHANGES)

# metal-only change of the routed top, as the flow variant eco
ECO_TOP_FLOW := $(ECO_TOP_DIR)/flow
ECO_TOP_RESULTS := $(ECO_TOP_FLOW)/results/asap7/ifu_top
ECO_TOP_ARGS := flow/ifu_top/config.mk $(ECO_TOP_FLOW) ifu_top $(TOP_DIR)/synth/synth.v

$(ECO_TOP_DIR)/final.def: $(ECO_TOP_CHANGES) $(TOP_DIR)/final.def flow/scripts/eco_metal.tcl flow/scripts/export_final.tcl
	@echo "eco: ifu_top with $(ECO_TOP_CHANGES)"
	rm -rf $(ECO_TOP_FLOW) $(ECO_TOP_DIR)/start.def $(ECO_TOP_DIR)/final.def
	mkdir -p $(ECO_TOP_RESULTS)/base
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/base/
	cp $(TOP_DIR)/final.def $(ECO_TOP_DIR)/start.def
	$(call flow_script,$(ECO_TOP_ARGS),flow/scripts/eco_metal.tcl,eco_metal) FLOW_VARIANT=eco \
	  ECO_CHANGES=$(abspath $(ECO_TOP_CHANGES)) > $(ECO_TOP_DIR)/eco_metal.log 2>&1; \
	  status=$$?; grep -h "^eco:" $(ECO_TOP_DIR)/eco_metal.log | grep -v "^eco: \(connect\|disconnect\) "; exit $$status
	$(call flow_run,$(ECO_TOP_ARGS),do-6_report do-gds) FLOW_VARIANT=eco > $(ECO_TOP_DIR)/finish.log 2>&1
	$(call flow_script,$(ECO_TOP_ARGS),flow/scripts/export_final.tcl,export_final) FLOW_VARIANT=eco \
	  EXPORT_DIR=$(ECO_TOP_DIR) > $(ECO_TOP_DIR)/export_final.log 2>&1
	cp $(ECO_TOP_RESULTS)/eco/6_final.gds $(ECO_TOP_DIR)/ifu_top.gds
	@grep -h "^export:" $(ECO_TOP_DIR)/export_final.log

.PHONY: eco-top
eco-top: $(ECO_TOP_DIR)/final.def

# sign-off and the own checks of the changed top
ECO_SIGNOFF_OUT := $(BUILD)/signoff/full-ifu_top_eco
ECO_TOP_ODB := $(ECO_TOP_RESULTS)/eco/6_final.odb
ECO_DFT_DIR := $(BUILD)/eco/dft
ECO_HANDOFF_DIR := $(BUILD)/eco/handoff
ECO_LEVEL := HANDOFF_TOP_DIR=$(ECO_TOP_DIR) HANDOFF_TOP_ARGS="$(ECO_TOP_ARGS)" HANDOFF_TOP_VARIANT=eco \
  HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF_OUT)

.PHONY: signoff-ifu_top_eco eco-rules eco-check-spares eco-scan-sim eco-xcheck eco-flat-timing eco-handoff eco-layers
signoff-ifu_top_eco: $(ECO_TOP_DIR)/final.def
	signoff run signoff/ifu_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full-ifu_top_eco

eco-rules: $(ECO_TOP_DIR)/final.def
	$(MAKE) --no-print-directory rules $(ECO_LEVEL)

# Every spare and pin that the list names is held to it, every other spare to release 1.2.
eco-check-spares: $(ECO_TOP_DIR)/final.def
	$(MAKE) --no-print-directory check-spares TOP_SPARE_ODB=$(ECO_TOP_ODB) TOP_SPARE_CHANGES=$(ECO_TOP_CHANGES)

eco-scan-sim: $(ECO_TOP_DIR)/final.def
	python3 scripts/scan_shift.py --top ifu_top --netlist $(ECO_TOP_DIR)/final.v \
	  --partition-netlist $(THREAD_DIR)/final.v --out $(ECO_DFT_DIR)/scan/ifu_top
	$(call scan_shift_sim,$(ECO_DFT_DIR)/scan/ifu_top,ifu_top)
	@echo "scan: PASS ifu_top with the metal-only change"

eco-xcheck: $(ECO_TOP_DIR)/synth/synth.v
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(BUILD)/eco/xcheck XCHECK_TOP=$(ECO_TOP_DIR)/synth/synth.v \
	  XCHECK_TOP_NOTE="the patched top from $(ECO_TOP_DIR)/synth/synth.v"

eco-flat-timing: $(ECO_TOP_DIR)/final.def
	$(MAKE) --no-print-directory -j 4 flat-timing DFT_DIR=$(ECO_DFT_DIR) FLAT_TOP_OUT=$(ECO_SIGNOFF_OUT) \
	  FLAT_THROUGH="$(ECO_FLAT_THROUGH)"

# the partition enables that the change splits
ECO_FLAT_THROUGH := u_thread0/cfg_cache_enable u_thread1/cfg_cache_enable u_thread2/cfg_cache_enable \
  u_thread3/cfg_cache_enable

eco-handoff: $(ECO_TOP_DIR)/final.def
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) $(ECO_LEVEL)
	$(MAKE) --no-print-directory eco-layers

# mask layers of the changed top's stream against release 1.2's
eco-layers:
	$(PYTHON_EXE) scripts/gds_layers.py --top ifu_top --before $(HANDOFF_DIR)/ifu_top/ifu_top.gds \
	  --after $(ECO_HANDOFF_DIR)/ifu_top/ifu_top.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(ECO_HANDOFF_DIR)/layers.txt; status=$$?; cat $(ECO_HANDOFF_DIR)/layers.txt; exit $$status

ECO_SIGNOFF_STEPS := eco-top signoff-ifu_top_eco eco-rules eco-check-spares eco-scan-sim eco-xcheck eco-flat-timing eco-handoff
SIGNOFF_STEPS += $(ECO_SIGNOFF_STEPS)

# picture of the changed top, the used spares in green
.PHONY: eco-picture
eco-picture: $(ECO_TOP_DIR)/final.def
	python3 scripts/spare_picture.py $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/ifu_top_eco_spares.png --scale 4 \
	  --config flow/ifu_top/config.mk --config flow/spares.mk --used $(ECO_TOP_CHANGES) \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(THREAD_DIR)/ifu_thread.lef)
