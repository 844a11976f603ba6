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
