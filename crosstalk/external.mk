# Coupling to wires outside each level's own extraction

XTALK_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
XTALK_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
XTALK_THREAD_NAMES ?= $(XTALK_THREAD_SIGNOFF)/parasitics/FF.spef
XTALK_TOP_NAMES ?= $(XTALK_TOP_SIGNOFF)/parasitics/FF.spef

.PHONY: crosstalk-external
crosstalk-external:
	@for file in $(XTALK_THREAD_DEF) $(XTALK_TOP_DEF) $(XTALK_THREAD_LEF) $(XTALK_TECH_LEF) $(XTALK_RULES) \
	  $(XTALK_THREAD_NAMES) $(XTALK_TOP_NAMES) $(XTALK_THREAD_SPEF_SLOW) $(XTALK_TOP_SPEF_SLOW); do \
	  test -s $$file || { echo "external: FAIL missing $$file"; exit 1; }; done
	@mkdir -p $(dir $(XTALK_THREAD_EXTERNAL)) $(dir $(XTALK_TOP_EXTERNAL))
	python3 crosstalk/external.py --thread-def $(XTALK_THREAD_DEF) --top-def $(XTALK_TOP_DEF) \
	  --thread-lef $(XTALK_THREAD_LEF) --tech-lef $(XTALK_TECH_LEF) --rules $(XTALK_RULES) \
	  --thread-names $(XTALK_THREAD_NAMES) --top-names $(XTALK_TOP_NAMES) \
	  --thread-coupled $(XTALK_THREAD_SPEF_SLOW) --top-coupled $(XTALK_TOP_SPEF_SLOW) \
	  --thread-out $(XTALK_THREAD_EXTERNAL) --top-out $(XTALK_TOP_EXTERNAL)

# pictures of both routed levels and of the top's wire density
XTALK_PICTURES ?= $(XTALK_DIR)/pictures
XTALK_PICTURE_LEFS := $(XTALK_THREAD_LEF)

.PHONY: wire-pictures
wire-pictures:
	@for file in $(XTALK_THREAD_DEF) $(XTALK_TOP_DEF) $(XTALK_THREAD_LEF); do \
	  test -s $$file || { echo "wire-pictures: FAIL missing $$file"; exit 1; }; done
	@mkdir -p $(XTALK_PICTURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(XTALK_THREAD_DEF) LAYOUT_PICTURE=$(XTALK_PICTURES)/ifu_thread_full.png \
	  LAYOUT_RESOLUTION=0.075 openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(XTALK_PICTURES)/ifu_thread.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(XTALK_TOP_DEF) LAYOUT_PICTURE=$(XTALK_PICTURES)/ifu_top_full.png \
	  LAYOUT_RESOLUTION=0.25 EXTRA_LEFS=$(XTALK_PICTURE_LEFS) \
	  openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(XTALK_PICTURES)/ifu_top.log 2>&1
	@for level in ifu_thread ifu_top; do \
	  convert $(XTALK_PICTURES)/$${level}_full.png -resize 1000x1000 -colors 32 PNG8:$(XTALK_PICTURES)/$${level}_wires.png && \
	  rm $(XTALK_PICTURES)/$${level}_full.png && echo "wire-pictures: wrote $(XTALK_PICTURES)/$${level}_wires.png" || exit 1; done
	python3 crosstalk/wire_density.py --def $(XTALK_TOP_DEF) --tech-lef $(XTALK_TECH_LEF) --thread-lef $(XTALK_THREAD_LEF) \
	  --picture $(XTALK_PICTURES)/ifu_top_density.png

# top with a partition copy renamed
XTALK_CASES += external-copy-renamed
CASE_EXPECT_external-copy-renamed := partition copy u_thread2 not found

case-input-external-copy-renamed:
	sed 's/^\( *- \)u_thread2 ifu_thread /\1u_thread9 ifu_thread /' $(XTALK_TOP_DEF) > $(CASES_DIR)/external-copy-renamed/final.def

case-check-external-copy-renamed:
	$(MAKE) --no-print-directory crosstalk-external XTALK_TOP_DEF=$(CASES_DIR)/external-copy-renamed/final.def \
	  XTALK_DIR=$(CASES_DIR)/external-copy-renamed XTALK_THREAD_SPEF_SLOW=$(XTALK_THREAD_SPEF_SLOW) XTALK_TOP_SPEF_SLOW=$(XTALK_TOP_SPEF_SLOW)

# partition with a net renamed in its layout only
XTALK_CASES += external-unknown-net
CASE_EXPECT_external-unknown-net := not in the level's parasitics or netlist, such as ifu_thread aggressor u_thread0/clknet_0__04072_x

case-input-external-unknown-net:
	sed 's/^\( *- \)clknet_0__04072_ /\1clknet_0__04072_x /' $(XTALK_THREAD_DEF) > $(CASES_DIR)/external-unknown-net/final.def

case-check-external-unknown-net:
	$(MAKE) --no-print-directory crosstalk-external XTALK_THREAD_DEF=$(CASES_DIR)/external-unknown-net/final.def \
	  XTALK_DIR=$(CASES_DIR)/external-unknown-net XTALK_THREAD_SPEF_SLOW=$(XTALK_THREAD_SPEF_SLOW) XTALK_TOP_SPEF_SLOW=$(XTALK_TOP_SPEF_SLOW)

# top with every partition copy moved off its outline
XTALK_CASES += external-copies-away
CASE_EXPECT_external-copies-away := top_over: no wires beside reserved tracks or over a partition

case-input-external-copies-away:
	sed 's/^\( *- u_thread[0-3] ifu_thread + FIXED \)( [0-9]* [0-9]* )/\1( 900000 900000 )/' $(XTALK_TOP_DEF) \
	  > $(CASES_DIR)/external-copies-away/final.def

case-check-external-copies-away:
	$(MAKE) --no-print-directory crosstalk-external XTALK_TOP_DEF=$(CASES_DIR)/external-copies-away/final.def \
	  XTALK_DIR=$(CASES_DIR)/external-copies-away XTALK_THREAD_SPEF_SLOW=$(XTALK_THREAD_SPEF_SLOW) XTALK_TOP_SPEF_SLOW=$(XTALK_TOP_SPEF_SLOW)

# partition's coupled parasitics with one bus net's couplings deleted
XTALK_CASES += external-coupling-dropped
CASE_EXPECT_external-coupling-dropped = have no coupling in $(CASES_DIR)/external-coupling-dropped/coupled.spef but a neighbour

case-input-external-coupling-dropped:
	python3 tests/cases/spef_edit.py --spef $(XTALK_THREAD_SPEF_SLOW) --net 'lb_data[198]' --drop \
	  --out $(CASES_DIR)/external-coupling-dropped/coupled.spef

case-check-external-coupling-dropped:
	$(MAKE) --no-print-directory crosstalk-external XTALK_DIR=$(CASES_DIR)/external-coupling-dropped \
	  XTALK_THREAD_SPEF_SLOW=$(CASES_DIR)/external-coupling-dropped/coupled.spef XTALK_TOP_SPEF_SLOW=$(XTALK_TOP_SPEF_SLOW)
