# Glitch bound of the routed levels

GLITCH_DIR := $(XTALK_DIR)/glitch
GLITCH_JOBS ?= 3
GLITCH_KIT ?= /opt/pdk/asap7

.PHONY: glitch-threshold crosstalk-glitch

# noise thresholds of the receiving cells at FF, from the kit's netlists
glitch-threshold:
	@mkdir -p $(GLITCH_DIR)
	@test -d $(GLITCH_KIT)/netlist || { echo "threshold: FAIL missing $(GLITCH_KIT)/netlist"; exit 1; }
	python3 crosstalk/glitch_threshold.py --kit $(GLITCH_KIT) --jobs $(GLITCH_JOBS) --out $(GLITCH_DIR)/thresholds.tsv

# inputs of the bound
# Edges come from the sign-off netlists, constraints and parasitics, and the
# coupling from the project's own extraction and outside coupling files.
GLITCH_OUT ?= $(GLITCH_DIR)
GLITCH_THRESHOLDS ?= $(GLITCH_DIR)/thresholds.tsv
GLITCH_THREAD_SPEF ?= $(XTALK_THREAD_SPEF_FAST)
GLITCH_TOP_SPEF ?= $(XTALK_TOP_SPEF_FAST)
GLITCH_THREAD_EXTERNAL ?= $(XTALK_THREAD_EXTERNAL)
GLITCH_TOP_EXTERNAL ?= $(XTALK_TOP_EXTERNAL)
GLITCH_PARTITION_LIB ?= $(patsubst %.lef,%_fast.lib,$(XTALK_THREAD_LEF))
GLITCH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GLITCH_STA_THREADS ?= 4
GLITCH_CHIP_EDGE ?=

# glitch bound of every net of both levels at FF
crosstalk-glitch:
	@start=$$(date +%s); \
	for file in $(GLITCH_THRESHOLDS) $(GLITCH_THREAD_SPEF) $(GLITCH_TOP_SPEF) $(GLITCH_THREAD_EXTERNAL) $(GLITCH_TOP_EXTERNAL) \
	  $(XTALK_THREAD_DEF) $(XTALK_TOP_DEF) $(GLITCH_PARTITION_LIB) $(XTALK_TECH_LEF); do \
	  test -s $$file || { echo "glitch: FAIL missing $$file"; exit 1; }; done; \
	mkdir -p $(GLITCH_OUT); \
	for level in ifu_thread ifu_top; do \
	  if [ $$level = ifu_thread ]; then signoff=$(XTALK_THREAD_SIGNOFF); extra=; \
	  else signoff=$(XTALK_TOP_SIGNOFF); extra=$(GLITCH_PARTITION_LIB); fi; \
	  echo "glitch: $$level edges, log $(GLITCH_OUT)/$${level}_slews.log"; \
	  $(XTALK_PLATFORM_ENV) GLITCH_LEVEL=$$level GLITCH_EXTRA_LIBS="$$extra" \
	    GLITCH_NETLIST=$$signoff/layout/final.v GLITCH_SDC=$$signoff/timing/func/FF/effective.sdc \
	    GLITCH_SPEF=$$signoff/parasitics/FF.spef GLITCH_OUT=$(GLITCH_OUT)/$${level}_slews.tsv \
	    sta -threads $(GLITCH_STA_THREADS) -no_splash -exit crosstalk/glitch_slews.tcl > $(GLITCH_OUT)/$${level}_slews.log 2>&1; \
	  status=$$?; grep "^slews:" $(GLITCH_OUT)/$${level}_slews.log; \
	  [ $$status -eq 0 ] || { echo "glitch: FAIL $$level edges, see $(GLITCH_OUT)/$${level}_slews.log"; exit 1; }; \
	done; \
	python3 crosstalk/glitch_bound.py \
	  --thread-netlist $(XTALK_THREAD_SIGNOFF)/layout/final.v --top-netlist $(XTALK_TOP_SIGNOFF)/layout/final.v \
	  --thread-sdc $(XTALK_THREAD_SIGNOFF)/timing/func/FF/effective.sdc \
	  --top-sdc $(XTALK_TOP_SIGNOFF)/timing/func/FF/effective.sdc \
	  --thread-spef $(GLITCH_THREAD_SPEF) --top-spef $(GLITCH_TOP_SPEF) \
	  --thread-external $(GLITCH_THREAD_EXTERNAL) --top-external $(GLITCH_TOP_EXTERNAL) \
	  --thread-slews $(GLITCH_OUT)/ifu_thread_slews.tsv --top-slews $(GLITCH_OUT)/ifu_top_slews.tsv \
	  --thread-def $(XTALK_THREAD_DEF) --top-def $(XTALK_TOP_DEF) --tech-lef $(XTALK_TECH_LEF) \
	  --partition-lib $(GLITCH_PARTITION_LIB) --lib-dir $(GLITCH_LIB_DIR) --thresholds $(GLITCH_THRESHOLDS) \
	  $(if $(GLITCH_CHIP_EDGE),--chip-edge-ps $(GLITCH_CHIP_EDGE)) --out $(GLITCH_OUT)/nets.tsv \
	  > $(GLITCH_OUT)/glitch.log 2>&1; \
	status=$$?; cat $(GLITCH_OUT)/glitch.log; \
	echo "glitch: $$(( $$(date +%s) - start )) s in all, log $(GLITCH_OUT)/glitch.log"; exit $$status
