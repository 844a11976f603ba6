# Coupling to wires outside each level's own extraction

XTALK_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: crosstalk-external
crosstalk-external:
	@for file in $(XTALK_THREAD_DEF) $(XTALK_TOP_DEF) $(XTALK_THREAD_LEF) $(XTALK_RULES); do \
	  test -s $$file || { echo "external: FAIL missing $$file"; exit 1; }; done
	@mkdir -p $(dir $(XTALK_THREAD_EXTERNAL)) $(dir $(XTALK_TOP_EXTERNAL))
	python3 crosstalk/external.py --thread-def $(XTALK_THREAD_DEF) --top-def $(XTALK_TOP_DEF) \
	  --thread-lef $(XTALK_THREAD_LEF) --rules $(XTALK_RULES) \
	  --thread-out $(XTALK_THREAD_EXTERNAL) --top-out $(XTALK_TOP_EXTERNAL)

# top with a partition copy renamed
XTALK_CASES += external-copy-renamed
CASE_EXPECT_external-copy-renamed := partition copy u_thread2 not found

case-input-external-copy-renamed:
	sed 's/^\( *- \)u_thread2 ifu_thread /\1u_thread9 ifu_thread /' $(XTALK_TOP_DEF) > $(CASES_DIR)/external-copy-renamed/final.def

case-check-external-copy-renamed:
	$(MAKE) --no-print-directory crosstalk-external XTALK_TOP_DEF=$(CASES_DIR)/external-copy-renamed/final.def \
	  XTALK_DIR=$(CASES_DIR)/external-copy-renamed
