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
