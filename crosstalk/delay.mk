# Crosstalk extraction and delay bound

XTALK_PLATFORM_ENV := FLOW_HOME=$(FLOW_HOME)

.PHONY: crosstalk-extract

# coupled extraction of both routed levels
crosstalk-extract:
	@for file in $(XTALK_THREAD_DEF) $(XTALK_TOP_DEF) $(XTALK_THREAD_LEF); do \
	  test -s $$file || { echo "crosstalk-extract: FAIL missing $$file (set the XTALK_ variables)"; exit 1; }; done
	@mkdir -p $(XTALK_DIR)/ifu_thread $(XTALK_DIR)/ifu_top
	@status=0; for level in ifu_thread ifu_top; do \
	  if [ $$level = ifu_thread ]; then def=$(XTALK_THREAD_DEF); slow=$(XTALK_THREAD_SPEF_SLOW); fast=$(XTALK_THREAD_SPEF_FAST); \
	  else def=$(XTALK_TOP_DEF); slow=$(XTALK_TOP_SPEF_SLOW); fast=$(XTALK_TOP_SPEF_FAST); fi; \
	  log=$(XTALK_DIR)/$$level/extract.log; echo "crosstalk-extract: $$level, log $$log"; \
	  $(XTALK_PLATFORM_ENV) XTALK_LEVEL=$$level XTALK_DEF=$$def XTALK_THREAD_LEF=$(XTALK_THREAD_LEF) \
	    XTALK_SPEF_SLOW=$$slow XTALK_SPEF_FAST=$$fast \
	    openroad -no_splash -no_init -threads $(XTALK_THREADS) -exit crosstalk/extract.tcl > $$log 2>&1 || status=1; \
	  grep -h "^crosstalk-extract:" $$log; \
	  for file in $$slow $$fast; do tail -c 2000 $$file 2>/dev/null | grep -q "^\*END" || \
	    { echo "crosstalk-extract: FAIL $$level $$file is missing or truncated"; status=1; }; done; \
	done; exit $$status
