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

# Delay bound of both levels, each mode and corner
# Each session runs four analyses in turn: the coupled parasitics with every
# coupling grounded, sign-off's parasitics, the bound with every aggressor
# switching, and the bound again with the aggressors that the first bound's
# windows show to be quiet counted as ground.
XTALK_DELAY_DIR := $(XTALK_DIR)/delay
XTALK_DELAY_JOBS ?= 8
XTALK_THREAD_LIB_SLOW ?= $(THREAD_DIR)/ifu_thread_slow.lib
XTALK_THREAD_LIB_FAST ?= $(THREAD_DIR)/ifu_thread_fast.lib
XTALK_DELAY_LEVELS ?= ifu_thread ifu_top
XTALK_DELAY_MODES ?= func shift
XTALK_DELAY_CORNERS ?= slow fast
XTALK_DELAY_FLAT ?= 1
XTALK_DELAY_SESSIONS := $(foreach level,$(XTALK_DELAY_LEVELS),$(foreach mode,$(XTALK_DELAY_MODES),\
  $(foreach corner,$(XTALK_DELAY_CORNERS),$(level)-$(mode)-$(corner))))
XTALK_DELAY_STATUS := $(patsubst %,$(XTALK_DELAY_DIR)/%/status,$(XTALK_DELAY_SESSIONS))

xtalk_level = $(word 1,$(subst -, ,$(1)))
xtalk_mode = $(word 2,$(subst -, ,$(1)))
xtalk_corner = $(word 3,$(subst -, ,$(1)))
xtalk_upper = $(if $(filter ifu_thread,$(1)),THREAD,TOP)
xtalk_process = $(if $(filter slow,$(1)),SS,FF)

.PHONY: crosstalk-delay crosstalk-delay-sessions
$(XTALK_DELAY_DIR)/%/status: FORCE
	@rm -rf $(@D); mkdir -p $(@D)
	@level=$(call xtalk_level,$*); mode=$(call xtalk_mode,$*); corner=$(call xtalk_corner,$*); \
	upper=$(call xtalk_upper,$(call xtalk_level,$*)); process=$(call xtalk_process,$(call xtalk_corner,$*)); \
	if [ $$upper = THREAD ]; then signoff=$(XTALK_THREAD_SIGNOFF); external=$(XTALK_THREAD_EXTERNAL); \
	  spef=$$( [ $$corner = slow ] && echo $(XTALK_THREAD_SPEF_SLOW) || echo $(XTALK_THREAD_SPEF_FAST) ); partition_lib=; \
	else signoff=$(XTALK_TOP_SIGNOFF); external=$(XTALK_TOP_EXTERNAL); \
	  spef=$$( [ $$corner = slow ] && echo $(XTALK_TOP_SPEF_SLOW) || echo $(XTALK_TOP_SPEF_FAST) ); \
	  partition_lib=$$( [ $$corner = slow ] && echo $(XTALK_THREAD_LIB_SLOW) || echo $(XTALK_THREAD_LIB_FAST) ); fi; \
	session="FLOW_HOME=$(FLOW_HOME) XTALK_LEVEL=$$level XTALK_MODE=$$mode XTALK_CORNER=$$corner \
	  XTALK_NETLIST=$$signoff/layout/final.v XTALK_SDC=$$signoff/timing/$$mode/$$process/effective.sdc \
	  XTALK_PARTITION_LIB=$$partition_lib"; \
	run() { env $$session "$$@" sta -no_splash -threads 1 -exit crosstalk/delay_bound.tcl; }; \
	bound() { python3 crosstalk/spef_bound.py bound --level $$level --spef $$spef --slews $(@D)/slews.tsv \
	  --external $$external --late-out $(@D)/late$$1.spef --early-out $(@D)/early$$1.spef \
	  --victims $(@D)/victims$$1.tsv $$2; }; \
	{ run XTALK_KIND=factor1 XTALK_SPEF=$$spef XTALK_SLEWS_OUT=$(@D)/slews.tsv XTALK_RESULT=$(@D)/factor1.tsv \
	    > $(@D)/factor1.log 2>&1 && \
	  run XTALK_KIND=reference XTALK_SPEF=$$signoff/parasitics/$$process.spef XTALK_RESULT=$(@D)/reference.tsv \
	    > $(@D)/reference.log 2>&1 && \
	  bound 1 > $(@D)/parasitics1.log 2>&1 && \
	  run XTALK_KIND=bound XTALK_SPEF_LATE=$(@D)/late1.spef XTALK_SPEF_EARLY=$(@D)/early1.spef \
	    XTALK_VICTIMS=$(@D)/victims1.tsv XTALK_WINDOWS_OUT=$(@D)/windows1.tsv XTALK_RESULT=$(@D)/bound1.tsv \
	    > $(@D)/bound1.log 2>&1 && \
	  bound 2 "--windows $(@D)/windows1.tsv" > $(@D)/parasitics2.log 2>&1 && \
	  run XTALK_KIND=bound XTALK_SPEF_LATE=$(@D)/late2.spef XTALK_SPEF_EARLY=$(@D)/early2.spef \
	    XTALK_VICTIMS=$(@D)/victims2.tsv XTALK_RESULT=$(@D)/bound2.tsv > $(@D)/bound2.log 2>&1; }; \
	status=$$?; echo $$status > $@; \
	if [ $$status != 0 ]; then grep -h "FAIL" $(@D)/*.log | head -3; echo "delay: FAIL $* stopped, see $(@D)"; fi

crosstalk-delay-sessions: $(XTALK_DELAY_STATUS)

xtalk_level_files = $(if $(filter ifu_thread,$(XTALK_DELAY_LEVELS)),$(XTALK_THREAD_SPEF_SLOW) $(XTALK_THREAD_SPEF_FAST) \
  $(XTALK_THREAD_EXTERNAL)) $(if $(filter ifu_top,$(XTALK_DELAY_LEVELS)),$(XTALK_TOP_SPEF_SLOW) $(XTALK_TOP_SPEF_FAST) \
  $(XTALK_TOP_EXTERNAL) $(XTALK_THREAD_LIB_SLOW) $(XTALK_THREAD_LIB_FAST))

crosstalk-delay:
	@for file in $(xtalk_level_files); do \
	  test -s $$file || { echo "delay: FAIL missing $$file"; exit 1; }; done
	@rm -rf $(XTALK_DELAY_DIR); mkdir -p $(XTALK_DELAY_DIR)
	@status=0; \
	for level in $(XTALK_DELAY_LEVELS); do \
	  if [ $$level = ifu_thread ]; then spef=$(XTALK_THREAD_SPEF_SLOW); signoff=$(XTALK_THREAD_SIGNOFF); \
	  else spef=$(XTALK_TOP_SPEF_SLOW); signoff=$(XTALK_TOP_SIGNOFF); fi; \
	  python3 crosstalk/spef_bound.py compare --level $$level --spef $$spef --reference $$signoff/parasitics/SS.spef \
	    > $(XTALK_DELAY_DIR)/compare_$$level.log 2>&1 || status=1; \
	  grep -h "PASS\|FAIL\|total" $(XTALK_DELAY_DIR)/compare_$$level.log; \
	done; \
	$(MAKE) --no-print-directory -j $(XTALK_DELAY_JOBS) crosstalk-delay-sessions || status=1; \
	if [ "$(XTALK_DELAY_FLAT)" = 1 ]; then $(MAKE) --no-print-directory -j 4 crosstalk-delay-flat || status=1; fi; \
	python3 crosstalk/delay_summary.py --folder $(XTALK_DELAY_DIR) --sessions "$(XTALK_DELAY_SESSIONS)" \
	  --flat "$(if $(filter 1,$(XTALK_DELAY_FLAT)),$(XTALK_FLAT_SESSIONS))" || status=1; \
	exit $$status

# flat top with the partitions, with every coupling grounded and with the bound
XTALK_FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach kind,factor1 bound,\
  flat-$(mode)-$(corner)-$(kind))))
XTALK_FLAT_STATUS := $(patsubst %,$(XTALK_DELAY_DIR)/%.status,$(XTALK_FLAT_SESSIONS))

.PHONY: crosstalk-delay-flat
$(XTALK_DELAY_DIR)/flat-%.status: FORCE
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); kind=$(word 3,$(subst -, ,$*)); \
	process=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	thread=$(XTALK_DELAY_DIR)/ifu_thread-$$mode-$$corner; top=$(XTALK_DELAY_DIR)/ifu_top-$$mode-$$corner; \
	if [ $$kind = bound ]; then \
	  spefs="FLAT_THREAD_SPEF=$$thread/late2.spef FLAT_THREAD_SPEF_EARLY=$$thread/early2.spef \
	    FLAT_TOP_SPEF=$$top/late2.spef FLAT_TOP_SPEF_EARLY=$$top/early2.spef"; \
	elif [ $$corner = slow ]; then \
	  spefs="FLAT_THREAD_SPEF=$(XTALK_THREAD_SPEF_SLOW) FLAT_TOP_SPEF=$(XTALK_TOP_SPEF_SLOW)"; \
	else spefs="FLAT_THREAD_SPEF=$(XTALK_THREAD_SPEF_FAST) FLAT_TOP_SPEF=$(XTALK_TOP_SPEF_FAST)"; fi; \
	env FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_THREAD_NETLIST=$(XTALK_THREAD_SIGNOFF)/layout/final.v FLAT_TOP_NETLIST=$(XTALK_TOP_SIGNOFF)/layout/final.v \
	  FLAT_SIGNOFF_SDC=$(XTALK_TOP_SIGNOFF)/timing/$$mode/$$process/effective.sdc $$spefs \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(XTALK_DELAY_DIR)/flat-$*.log 2>&1; echo $$? > $@

crosstalk-delay-flat: $(XTALK_FLAT_STATUS)

# partition's shift setup alone, as a short session for the cases
xtalk_case_delay = $(MAKE) --no-print-directory crosstalk-delay XTALK_DIR=$(CASES_DIR)/$(1) XTALK_DELAY_LEVELS=ifu_thread \
  XTALK_DELAY_MODES=shift XTALK_DELAY_CORNERS=slow XTALK_DELAY_FLAT=0 XTALK_THREAD_EXTERNAL=$(XTALK_THREAD_EXTERNAL) \
  XTALK_THREAD_SIGNOFF=$(XTALK_THREAD_SIGNOFF) XTALK_DELAY_JOBS=1

# partition's own parasitics, shift setup only
XTALK_GOOD_CASES += delay-good-shift

case-input-delay-good-shift:
	test -s $(XTALK_THREAD_SPEF_SLOW)

case-check-delay-good-shift:
	$(call xtalk_case_delay,delay-good-shift) XTALK_THREAD_SPEF_SLOW=$(XTALK_THREAD_SPEF_SLOW) \
	  XTALK_THREAD_SPEF_FAST=$(XTALK_THREAD_SPEF_FAST)

# one scan input's coupling raised past its shift slack
XTALK_CASES += delay-victim-raised
CASE_EXPECT_delay-victim-raised := ifu_thread shift: setup WNS -

case-input-delay-victim-raised:
	python3 tests/cases/spef_edit.py --spef $(XTALK_THREAD_SPEF_SLOW) --net 'scan_in[0]' --factor 2000 \
	  --out $(CASES_DIR)/delay-victim-raised/coupled.spef

case-check-delay-victim-raised:
	$(call xtalk_case_delay,delay-victim-raised) XTALK_THREAD_SPEF_SLOW=$(CASES_DIR)/delay-victim-raised/coupled.spef \
	  XTALK_THREAD_SPEF_FAST=$(CASES_DIR)/delay-victim-raised/coupled.spef

# coupled parasitics cut short
XTALK_CASES += delay-truncated
CASE_EXPECT_delay-truncated := truncated

case-input-delay-truncated:
	python3 tests/cases/spef_edit.py --spef $(XTALK_THREAD_SPEF_SLOW) --truncate 0.6 \
	  --out $(CASES_DIR)/delay-truncated/coupled.spef

case-check-delay-truncated:
	$(call xtalk_case_delay,delay-truncated) XTALK_THREAD_SPEF_SLOW=$(CASES_DIR)/delay-truncated/coupled.spef \
	  XTALK_THREAD_SPEF_FAST=$(XTALK_THREAD_SPEF_FAST)

# fast corner missing
XTALK_CASES += delay-missing-corner
CASE_EXPECT_delay-missing-corner = delay: FAIL missing $(CASES_DIR)/delay-missing-corner/coupled_fast.spef

case-input-delay-missing-corner:
	test -s $(XTALK_THREAD_SPEF_SLOW)

case-check-delay-missing-corner:
	$(call xtalk_case_delay,delay-missing-corner) XTALK_THREAD_SPEF_SLOW=$(XTALK_THREAD_SPEF_SLOW) \
	  XTALK_THREAD_SPEF_FAST=$(CASES_DIR)/delay-missing-corner/coupled_fast.spef
