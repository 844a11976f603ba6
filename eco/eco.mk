# Metal-only change trials of the routed levels

# Release 2.0 carries release 1.3's change in its base layers, so the changed
# top of releases 1.3 and 1.4 is retired here; each of those releases builds
# from its own commit. What stays is the change stage itself, which any later
# metal-only fix uses: make eco-trial takes a copy of the routed partition
# (Makefile), and make eco-trial-top a copy of the routed top, each with a
# change list that keeps the function, so that the level's own synthesis
# stays the reference.

# the change stage on a copy of the routed top, as the flow variant eco
ECO_TOP_DIR := $(BUILD)/eco/ifu_top
ECO_TOP_FLOW := $(ECO_TOP_DIR)/flow
ECO_TOP_RESULTS := $(ECO_TOP_FLOW)/results/asap7/ifu_top
ECO_TOP_ARGS := flow/ifu_top/config.mk $(ECO_TOP_FLOW) ifu_top $(TOP_DIR)/synth/synth.v
ECO_TOP_CHANGES ?= tests/eco/top_inverter_pair.changes

.PHONY: eco-trial-top eco-trials eco-check-spares eco-layers eco-frozen
eco-trial-top: FLOW_THREADS = $(ECO_THREADS)
eco-trial-top:
	@echo "eco: ifu_top with $(ECO_TOP_CHANGES)"
	@test -s $(TOP_RESULTS)/6_final.odb -a -s $(TOP_DIR)/final.def || \
	  { echo "eco: FAIL no routed top in $(TOP_DIR)"; exit 1; }
	rm -rf $(ECO_TOP_DIR)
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

# both trials, then their spare check, their mask layers and sign-off's
# frozen check of each against its routed level
eco-trials:
	$(MAKE) --no-print-directory eco-trial
	$(MAKE) --no-print-directory eco-trial-top
	$(MAKE) --no-print-directory eco-check-spares
	$(MAKE) --no-print-directory eco-layers
	$(MAKE) --no-print-directory eco-frozen

SIGNOFF_STEPS += eco-trials

# every spare and pin that a list names is held to it, every other spare to
# the level's plan
eco-check-spares:
	$(MAKE) --no-print-directory check-spares THREAD_SPARE_ODB=$(ECO_RESULTS)/eco/6_final.odb \
	  THREAD_SPARE_CHANGES=$(ECO_CHANGES) TOP_SPARE_ODB=$(ECO_TOP_RESULTS)/eco/6_final.odb \
	  TOP_SPARE_CHANGES=$(ECO_TOP_CHANGES)

# mask layers of each changed level's stream against the routed level's
# Both streams come from the flow's own stream-out, so that they differ only
# where the change does.
eco-layers:
	@status=0; \
	for level in ifu_thread ifu_top; do \
	  $(PYTHON_EXE) scripts/gds_layers.py --top $$level --before $(BUILD)/$$level/$$level.gds \
	    --after $(BUILD)/eco/$$level/$$level.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    > $(BUILD)/eco/$$level/layers.txt; result=$$?; cat $(BUILD)/eco/$$level/layers.txt; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# sign-off's frozen check: base layers, pins, outline, clock tree and ports
# of each changed level against the routed level it was copied from
eco-frozen:
	signoff run signoff/ifu_thread_trial.toml --only frozen --out build/signoff/frozen-ifu_thread
	signoff run signoff/ifu_top_trial.toml --only frozen --out build/signoff/frozen-ifu_top
