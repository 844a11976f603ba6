# Glitch bound of the routed levels

GLITCH_DIR := $(XTALK_DIR)/glitch
GLITCH_JOBS ?= 3
GLITCH_KIT ?= /opt/pdk/asap7

.PHONY: glitch-threshold

# noise thresholds of the receiving cells at FF, from the kit's netlists
glitch-threshold:
	@mkdir -p $(GLITCH_DIR)
	@test -d $(GLITCH_KIT)/netlist || { echo "threshold: FAIL missing $(GLITCH_KIT)/netlist"; exit 1; }
	python3 crosstalk/glitch_threshold.py --kit $(GLITCH_KIT) --jobs $(GLITCH_JOBS) --out $(GLITCH_DIR)/thresholds.tsv
