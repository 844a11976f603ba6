# Crosstalk analysis of the routed levels

# The analysis reads each level's routed DEF and the netlists, parasitics and
# constraints of its whole sign-off run. Another build is read by pointing
# these at it.
XTALK_DIR ?= $(BUILD)/crosstalk
XTALK_THREAD_DEF ?= $(THREAD_DIR)/final.def
XTALK_TOP_DEF ?= $(TOP_DIR)/final.def
XTALK_THREAD_LEF ?= $(THREAD_DIR)/ifu_thread.lef
XTALK_THREAD_SIGNOFF ?= $(FLAT_THREAD_OUT)
XTALK_TOP_SIGNOFF ?= $(FLAT_TOP_OUT)
XTALK_THREADS ?= 4
XTALK_CASES :=
XTALK_GOOD_CASES :=

# coupled parasitics of the project's own extraction, one file a corner
XTALK_THREAD_SPEF_SLOW ?= $(XTALK_DIR)/ifu_thread/coupled_slow.spef
XTALK_THREAD_SPEF_FAST ?= $(XTALK_DIR)/ifu_thread/coupled_fast.spef
XTALK_TOP_SPEF_SLOW ?= $(XTALK_DIR)/ifu_top/coupled_slow.spef
XTALK_TOP_SPEF_FAST ?= $(XTALK_DIR)/ifu_top/coupled_fast.spef

# coupling to wires outside each level's own layout
XTALK_THREAD_EXTERNAL ?= $(XTALK_DIR)/ifu_thread/external.csv
XTALK_TOP_EXTERNAL ?= $(XTALK_DIR)/ifu_top/external.csv
include crosstalk/delay.mk
include crosstalk/external.mk
include crosstalk/glitch.mk
