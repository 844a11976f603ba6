# Bad inputs of the own checks

# Each case makes its input from the built views in its own folder under
# CASES_DIR and runs its check there. A bad case passes only when the check
# fails with the expected message, and a good case only when the check
# passes. The build folders are only read.
CASES_DIR ?= $(BUILD)/cases
CASE_THREADS ?= 4
CASE_RUN := sh tests/cases/run_case.sh
# The sub-make is named through a variable of its own, so that make -n only
# prints the cases instead of running them.
CASE_MAKE = $(MAKE) -s --no-print-directory

CASES := rules-reserved-strap rules-padding rules-clock-layer rules-clock-gate-trunk \
  floorplan-frozen-height floorplan-notch-gap floorplan-utilization \
  scan-reconnected-input scan-tag-enable scan-gate-test \
  flat-reference-procedure \
  xcheck-fetch-valid \
  handoff-layout-as-built handoff-layout-lef-cut handoff-layout-notch-box handoff-layout-notch-wires \
  handoff-sdc-misspelt-pin handoff-sdc-misspelt-port handoff-sdc-no-spef handoff-sdc-no-reference handoff-sdc-no-distance \
  spares-resized spares-used spares-lo-buffer \
  spares-eco-open spares-eco-not-made spares-eco-unlisted spares-eco-unknown-pin spares-eco-short-line \
  eco-unknown-pin eco-scan-pin layers-moved-cell \
  bench-late-cache-disable bench-late-cache-edge \
  census-missing-stage power-repair-unknown budgets-raised $(XTALK_CASES)

GOOD_CASES := rules-good floorplan-good-thread floorplan-good-top scan-good flat-good xcheck-good \
  handoff-layout-good handoff-layout-notch-good handoff-sdc-good spares-good-thread \
  spares-eco-good bench-good budgets-good $(XTALK_GOOD_CASES)

# expected messages
CASE_EXPECT_rules-reserved-strap := wires or vias on reserved M6 tracks
CASE_EXPECT_rules-padding := cells without padding
CASE_EXPECT_rules-clock-layer := clock wires off M5/M6
CASE_EXPECT_rules-clock-gate-trunk := clock wires off M5/M6
CASE_EXPECT_floorplan-frozen-height := not the frozen outline 261.12 x 220.00 um
CASE_EXPECT_floorplan-notch-gap := the notch is open on M2
CASE_EXPECT_floorplan-utilization := points off the 57 % target
CASE_EXPECT_scan-reconnected-input := is broken after
CASE_EXPECT_scan-tag-enable := ce_in of u_packet_cache.u_tag_sram.u_sram is
CASE_EXPECT_scan-gate-test := scan_out is
CASE_EXPECT_flat-reference-procedure := from sign-off's reference
CASE_EXPECT_xcheck-fetch-valid := samples with an unknown control output
CASE_EXPECT_handoff-layout-as-built := M6 obstructions cover
CASE_EXPECT_handoff-layout-lef-cut := cut short
CASE_EXPECT_handoff-layout-notch-box := GDS layer 80/0 has 1.000 um2 in the notch
CASE_EXPECT_handoff-layout-notch-wires := GDS layer 20/0 has 0.003 um2 in the notch
CASE_EXPECT_handoff-sdc-misspelt-pin := not found
CASE_EXPECT_handoff-sdc-misspelt-port := not found
CASE_EXPECT_handoff-sdc-no-spef := FAIL missing
CASE_EXPECT_handoff-sdc-no-reference := differs from sign-off's
CASE_EXPECT_handoff-sdc-no-distance := no reference register with its distance from the mean
CASE_EXPECT_spares-resized := spare_decode_nand2_0 is resized to NAND2x2_ASAP7_75t_L
CASE_EXPECT_spares-used := spare_decode_nand2_1/Y is read by
CASE_EXPECT_spares-lo-buffer := net spare_decode_lo also connects eco_buffer/A
CASE_EXPECT_spares-eco-open := spare_aligner_inv_1/Y is open, not on eco_dp_ops_167_d as listed
CASE_EXPECT_spares-eco-not-made := spare_aligner_inv_0/A is on net spare_aligner_lo, not _07508_ as listed
CASE_EXPECT_spares-eco-unlisted := spare_decode_nand2_1 is not in the change list
CASE_EXPECT_spares-eco-unknown-pin := spare_aligner_inv_0 (INVx1_ASAP7_75t_L) has no pin Z
CASE_EXPECT_spares-eco-short-line := (connect): expected 3 names, got 2
CASE_EXPECT_eco-unknown-pin := has no pin Z
CASE_EXPECT_eco-scan-pin := spare_aligner_sdfh_0/SE is a clock or scan pin
CASE_EXPECT_layers-moved-cell := cells place other cells differently, so more than metal and via layers changed
CASE_EXPECT_bench-late-cache-disable := cache disabled in its loop: HITS reads
CASE_EXPECT_census-missing-stage := census: FAIL no database
CASE_EXPECT_power-repair-unknown := 1 instances not in the table, such as hold9
CASE_EXPECT_bench-late-cache-edge := cycles from the CONTROL edge that disables its cache: the lookup hit, expected a miss
CASE_EXPECT_budgets-raised := below its budget of 200.0 ps

.PHONY: check-cases check-cases-good $(addprefix case-,$(CASES) $(GOOD_CASES))

# case_summary NAMES
define case_summary
	@passed=0; failed=0; for name in $(1); do \
	  if grep -q "^PASS" $(CASES_DIR)/$$name/result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$name FAILED"; fi; \
	done; \
	echo "$@: $$passed of $(words $(1)) cases passed, $$failed failed"; \
	test $$failed -eq 0
endef

check-cases: $(addprefix case-,$(CASES))
	$(call case_summary,$(CASES))

check-cases-good: $(addprefix case-,$(GOOD_CASES))
	$(call case_summary,$(GOOD_CASES))

$(addprefix case-,$(CASES)): case-%:
	@$(CASE_RUN) bad $* $(CASES_DIR) "$(CASE_EXPECT_$*)" $(CASE_MAKE)

$(addprefix case-,$(GOOD_CASES)): case-%:
	@$(CASE_RUN) good $* $(CASES_DIR) "" $(CASE_MAKE)

# Layout scripts of the cases run in the flow's environment, with the work
# folder in the case's folder.
case-input-% case-check-%: FLOW_THREADS = $(CASE_THREADS)
case_thread_level = flow/ifu_thread/config.mk $(CASES_DIR)/$(1)/flow ifu_thread $(THREAD_DIR)/synth/synth.v
case_top_level = flow/ifu_top/config.mk $(CASES_DIR)/$(1)/flow ifu_top $(TOP_DIR)/synth/synth.v

# manufacturability rule report on edits of the routed partition
CASE_EDIT_reserved-strap := CASE_LAYER=M6 CASE_PERIOD=5
CASE_EDIT_clock-layer := CASE_LAYER=M3 CASE_CLOCK_PORT=clk
CASE_EDIT_clock-gate-trunk := CASE_LAYER=M3 CASE_CLOCK_PORT=clk

case-input-rules-good:
	ln -s $(THREAD_DIR)/final.def $(CASES_DIR)/rules-good/final.def

case-input-rules-%:
	$(call flow_script,$(call case_thread_level,rules-$*),tests/cases/def_edit.tcl,def_edit) CASE_EDIT=$* \
	  CASE_DEF=$(THREAD_DIR)/final.def CASE_OUT=$(CASES_DIR)/rules-$*/final.def $(CASE_EDIT_$*)

case-check-rules-%:
	$(call flow_script,$(call case_thread_level,rules-$*),scripts/rule_report.tcl,rule_report) \
	  CHECK_DEF=$(CASES_DIR)/rules-$*/final.def

# floorplan check of the placed levels against a wrong frozen outline or
# target, and of the top with its notch obstructions pulled back
CASE_FLOORPLAN_frozen-height := FROZEN_OUTLINE="261.12 220.00"
CASE_FLOORPLAN_utilization := THREAD_UTILIZATION=57
CASE_FLOORPLAN_notch-gap := CHECK_DEF=$(CASES_DIR)/floorplan-notch-gap/placed.def

case-input-floorplan-good-top case-input-floorplan-frozen-height:
	test -s $(TOP_DIR)/placed.def
	test -s $(THREAD_DIR)/ifu_thread.lef

case-input-floorplan-notch-gap:
	$(call flow_script,$(call case_top_level,floorplan-notch-gap),tests/cases/def_edit.tcl,def_edit) CASE_EDIT=notch-gap \
	  CASE_GAP=0.1 CASE_DEF=$(TOP_DIR)/placed.def CASE_OUT=$(CASES_DIR)/floorplan-notch-gap/placed.def PARTITION_DIR=$(THREAD_DIR)

case-input-floorplan-good-thread case-input-floorplan-utilization:
	test -s $(THREAD_DIR)/placed.def

case-check-floorplan-good-top case-check-floorplan-frozen-height case-check-floorplan-notch-gap: case-check-floorplan-%:
	$(call flow_script,$(call case_top_level,floorplan-$*),scripts/check_floorplan.tcl,check_floorplan) \
	  CHECK_DEF=$(TOP_DIR)/placed.def PARTITION_DIR=$(THREAD_DIR) $(CASE_FLOORPLAN_$*)

case-check-floorplan-good-thread case-check-floorplan-utilization: case-check-floorplan-%:
	$(call flow_script,$(call case_thread_level,floorplan-$*),scripts/check_floorplan.tcl,check_floorplan) \
	  CHECK_DEF=$(THREAD_DIR)/placed.def $(CASE_FLOORPLAN_$*)

# scan shift on edits of the routed partition's netlist
case-input-scan-good:
	ln -s $(SCAN_THREAD_NETLIST) $(CASES_DIR)/scan-good/ifu_thread.v

case-input-scan-reconnected-input:
	python3 tests/cases/netlist_edit.py reconnect-scan-input $(SCAN_THREAD_NETLIST) \
	  $(CASES_DIR)/scan-reconnected-input/ifu_thread.v

case-input-scan-tag-enable:
	python3 tests/cases/netlist_edit.py tie-sram-enable --name u_tag_sram $(SCAN_THREAD_NETLIST) \
	  $(CASES_DIR)/scan-tag-enable/ifu_thread.v

case-input-scan-gate-test:
	python3 tests/cases/netlist_edit.py free-gate-test --name u_align_queue $(SCAN_THREAD_NETLIST) \
	  $(CASES_DIR)/scan-gate-test/ifu_thread.v

case-check-scan-%:
	python3 scripts/scan_shift.py --top ifu_thread --netlist $(CASES_DIR)/scan-$*/ifu_thread.v \
	  --out $(CASES_DIR)/scan-$*/ifu_thread
	$(call scan_shift_sim,$(CASES_DIR)/scan-$*/ifu_thread,ifu_thread)

# flat timing of the fast func session with a copy of the script, patched so
# that its reference procedure keeps the partition flops and SRAMs
CASE_FLAT_PATCH_reference-procedure := tests/cases/flat-reference-procedure.patch

case-input-flat-%:
	mkdir -p $(CASES_DIR)/flat-$*/tree/scripts
	cp scripts/flat_timing.tcl $(CASES_DIR)/flat-$*/tree/scripts/
	ln -s $(PROJECT_ROOT)/constraints $(CASES_DIR)/flat-$*/tree/constraints
	$(if $(CASE_FLAT_PATCH_$*),cd $(CASES_DIR)/flat-$*/tree && patch -p1 < $(PROJECT_ROOT)/$(CASE_FLAT_PATCH_$*))

case-check-flat-%:
	FLAT_MODE=func FLAT_CORNER=fast FLAT_THREAD_NETLIST=$(FLAT_THREAD_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_THREAD_SPEF=$(FLAT_THREAD_PARASITICS)/FF.spef FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/FF.spef \
	  FLAT_SIGNOFF_SDC=$(FLAT_TOP_OUT)/timing/func/FF/effective.sdc \
	  sta -no_splash -threads $(FLAT_THREADS) -exit $(CASES_DIR)/flat-$*/tree/scripts/flat_timing.tcl

# four-state check with the top's netlist driving fetch_valid unknown
case-input-xcheck-good:
	ln -s $(TOP_DIR)/synth/synth.v $(CASES_DIR)/xcheck-good/ifu_top.v

case-input-xcheck-fetch-valid:
	python3 tests/cases/netlist_edit.py drive-unknown --port fetch_valid $(TOP_DIR)/synth/synth.v \
	  $(CASES_DIR)/xcheck-fetch-valid/ifu_top.v

case-check-xcheck-%:
	tclsh scripts/xcheck_cells.tcl $(CASES_DIR)/xcheck-$*/cells.v $(XCHECK_CELL_MODELS)
	$(call sim_four_state,$(CASES_DIR)/xcheck-$*,ifu_xcheck_tb,$(XCHECK_CELL_MODELS) $(CASES_DIR)/xcheck-$*/cells.v \
	  $(XCHECK_MACROS) $(patsubst $(TOP_DIR)/synth/synth.v,$(CASES_DIR)/xcheck-$*/ifu_top.v,$(XCHECK_DESIGN)) \
	  tb/ifu_xcheck_tb.sv)

# hand-off layout check on the as-built abstract, a cut abstract and streams
# with metal in the notch
CASE_THREAD_LAYOUT := --level ifu_thread --def $(THREAD_DIR)/final.def --free M6:5:outline
CASE_TOP_LAYOUT := --level ifu_top --lef $(HANDOFF_DIR)/ifu_top/ifu_top.lef --def $(TOP_DIR)/final.def --notch \
  --block-def ifu_thread=$(THREAD_DIR)/final.def --free M7:4:outline --free M6:5:ifu_thread

case-input-handoff-layout-good:
	ln -s $(HANDOFF_DIR)/ifu_thread/ifu_thread.lef $(CASES_DIR)/handoff-layout-good/

case-input-handoff-layout-as-built:
	cp $(THREAD_DIR)/ifu_thread.lef $(CASES_DIR)/handoff-layout-as-built/

case-input-handoff-layout-lef-cut:
	lines=$$(wc -l < $(HANDOFF_DIR)/ifu_thread/ifu_thread.lef) && \
	  head -n $$((lines / 2)) $(HANDOFF_DIR)/ifu_thread/ifu_thread.lef > $(CASES_DIR)/handoff-layout-lef-cut/ifu_thread.lef

case-check-handoff-layout-good case-check-handoff-layout-as-built case-check-handoff-layout-lef-cut: case-check-handoff-layout-%:
	$(HANDOFF_CHECK) $(CASE_THREAD_LAYOUT) --lef $(CASES_DIR)/handoff-layout-$*/ifu_thread.lef \
	  --gds $(HANDOFF_DIR)/ifu_thread/ifu_thread.gds

case-input-handoff-layout-notch-good:
	ln -s $(HANDOFF_DIR)/ifu_top/ifu_top.gds $(CASES_DIR)/handoff-layout-notch-good/

case-input-handoff-layout-notch-box:
	$(PYTHON_EXE) tests/cases/gds_edit.py --gds $(HANDOFF_DIR)/ifu_top/ifu_top.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --box M8 --out $(CASES_DIR)/handoff-layout-notch-box/ifu_top.gds

case-input-handoff-layout-notch-wires:
	$(PYTHON_EXE) tests/cases/gds_edit.py --gds $(HANDOFF_DIR)/ifu_top/ifu_top.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --wires M2,M3,M4,M5 --depth 0.077 --out $(CASES_DIR)/handoff-layout-notch-wires/ifu_top.gds

case-check-handoff-layout-notch-%:
	$(HANDOFF_CHECK) $(CASE_TOP_LAYOUT) --gds $(CASES_DIR)/handoff-layout-notch-$*/ifu_top.gds

# stand-alone timing of the partition's hand-off views, fast corner in func
CASE_SDC_EDIT_misspelt-pin := misspell-pin
CASE_SDC_EDIT_misspelt-port := misspell-port
CASE_SDC_EDIT_no-reference := drop-reference
CASE_SDC_EDIT_no-distance := drop-distance

case-input-handoff-sdc-%:
	mkdir -p $(CASES_DIR)/handoff-sdc-$*/views
	$(if $(filter no-spef,$*),,ln -s $(HANDOFF_DIR)/ifu_thread/ifu_thread_fast.spef $(CASES_DIR)/handoff-sdc-$*/views/)
	$(if $(CASE_SDC_EDIT_$*),python3 tests/cases/sdc_edit.py $(CASE_SDC_EDIT_$*),cp) \
	  $(HANDOFF_DIR)/ifu_thread/ifu_thread.func.sdc $(CASES_DIR)/handoff-sdc-$*/views/ifu_thread.func.sdc

case-check-handoff-sdc-%:
	HANDOFF_LEVEL=ifu_thread HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_DIR=$(CASES_DIR)/handoff-sdc-$*/views HANDOFF_LIBS= \
	  HANDOFF_NETLIST=$(HANDOFF_SIGNOFF)/full-ifu_thread/layout/final.v \
	  SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/full-ifu_thread/report.json \
	  sta -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl

# spare cell check on edits of the routed partition's database
CASE_SPARES_EDIT_resized := CASE_EDIT=resized CASE_SPARE=spare_decode_nand2_0 CASE_MASTER=NAND2x2_ASAP7_75t_L
CASE_SPARES_EDIT_used := CASE_EDIT=used CASE_SPARE=spare_decode_nand2_1
CASE_SPARES_EDIT_lo-buffer := CASE_EDIT=lo-buffer CASE_SPARE=spare_decode_nand2_1

case-input-spares-good-thread:
	test -s $(THREAD_RESULTS)/6_final.odb
	ln -s $(THREAD_RESULTS)/6_final.odb $(CASES_DIR)/spares-good-thread/6_final.odb

case-input-spares-%:
	$(call flow_script,$(call case_thread_level,spares-$*),tests/cases/spare_edit.tcl,spare_edit) $(CASE_SPARES_EDIT_$*) \
	  CASE_ODB=$(THREAD_RESULTS)/6_final.odb CASE_OUT=$(CASES_DIR)/spares-$*/6_final.odb

case-check-spares-%:
	$(call flow_script,$(call case_thread_level,spares-$*),scripts/check_spares.tcl,check_spares) \
	  CHECK_ODB=$(CASES_DIR)/spares-$*/6_final.odb

# spare check with a change list, on the inverter pair of make eco-trial
# The trial is made again in a folder of the cases, shared by the cases
# below, so that they need no earlier run of make eco-trial.
CASE_ECO_DIR := $(CASES_DIR)/eco-trial/ifu_thread
CASE_ECO_ODB := $(CASE_ECO_DIR)/flow/results/asap7/ifu_thread/eco/6_final.odb
CASE_ECO_CHANGES := tests/eco/inverter_pair.changes
CASE_SPARES_ECO_EDIT_open := CASE_EDIT=opened CASE_SPARE=spare_aligner_inv_1 CASE_PIN=Y
CASE_SPARES_ECO_EDIT_unlisted := CASE_EDIT=used CASE_SPARE=spare_decode_nand2_1
CASE_SPARES_ECO_CHANGES_unknown-pin := tests/eco/unknown_pin.changes
CASE_SPARES_ECO_CHANGES_short-line := $(CASES_DIR)/spares-eco-short-line/short_line.changes

$(CASE_ECO_ODB): $(THREAD_RESULTS)/6_final.odb $(CASE_ECO_CHANGES) flow/scripts/eco_metal.tcl
	$(CASE_MAKE) eco-trial ECO_DIR=$(CASE_ECO_DIR) ECO_CHANGES=$(CASE_ECO_CHANGES)

case-input-spares-eco-good case-input-spares-eco-unknown-pin: case-input-spares-eco-%: $(CASE_ECO_ODB)
	ln -s $(CASE_ECO_ODB) $(CASES_DIR)/spares-eco-$*/6_final.odb

case-input-spares-eco-not-made:
	test -s $(THREAD_RESULTS)/6_final.odb
	ln -s $(THREAD_RESULTS)/6_final.odb $(CASES_DIR)/spares-eco-not-made/6_final.odb

# drop the net from the second inverter's input line
case-input-spares-eco-short-line: $(CASE_ECO_ODB)
	ln -s $(CASE_ECO_ODB) $(CASES_DIR)/spares-eco-short-line/6_final.odb
	sed '/^connect spare_aligner_inv_1 A /s/ [^ ]*$$//' $(CASE_ECO_CHANGES) > $(CASE_SPARES_ECO_CHANGES_short-line)
	grep -qx "connect spare_aligner_inv_1 A" $(CASE_SPARES_ECO_CHANGES_short-line)

case-input-spares-eco-open case-input-spares-eco-unlisted: case-input-spares-eco-%: $(CASE_ECO_ODB)
	$(call flow_script,$(call case_thread_level,spares-eco-$*),tests/cases/spare_edit.tcl,spare_edit) $(CASE_SPARES_ECO_EDIT_$*) \
	  CASE_ODB=$(CASE_ECO_ODB) CASE_OUT=$(CASES_DIR)/spares-eco-$*/6_final.odb

case-check-spares-eco-%:
	$(call flow_script,$(call case_thread_level,spares-eco-$*),scripts/check_spares.tcl,check_spares) \
	  CHECK_ODB=$(CASES_DIR)/spares-eco-$*/6_final.odb \
	  ECO_CHANGES=$(abspath $(or $(CASE_SPARES_ECO_CHANGES_$*),$(CASE_ECO_CHANGES)))

# metal-only change stage on change lists that it must refuse
# The stage must refuse each list before it changes anything.
CASE_ECO_LIST_unknown-pin := tests/eco/unknown_pin.changes
CASE_ECO_LIST_scan-pin := tests/eco/scan_pin.changes

case-input-eco-%:
	test -s $(THREAD_RESULTS)/6_final.odb
	mkdir -p $(CASES_DIR)/eco-$*/flow/results/asap7/ifu_thread/base
	ln -s $(THREAD_RESULTS)/6_final.odb $(THREAD_RESULTS)/6_final.sdc $(CASES_DIR)/eco-$*/flow/results/asap7/ifu_thread/base/

case-check-eco-%:
	$(call flow_script,$(call case_thread_level,eco-$*),flow/scripts/eco_metal.tcl,eco_metal) \
	  FLOW_VARIANT=eco ECO_CHANGES=$(abspath $(CASE_ECO_LIST_$*))

# stream of the top with one cell moved by a site, against release 1.2's
case-input-layers-moved-cell:
	$(PYTHON_EXE) tests/cases/gds_edit.py --gds $(HANDOFF_DIR)/ifu_top/ifu_top.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --shift NAND2x1_ASAP7_75t_L --out $(CASES_DIR)/layers-moved-cell/ifu_top.gds

case-check-layers-moved-cell:
	$(PYTHON_EXE) scripts/gds_layers.py --top ifu_top --before $(HANDOFF_DIR)/ifu_top/ifu_top.gds \
	  --after $(CASES_DIR)/layers-moved-cell/ifu_top.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt

# bench on a copy of the RTL, and on copies whose per-thread cache enables
# are late by some registers while the thread enables are not
CASE_LATE_CYCLES_cache-disable := 4
CASE_LATE_CYCLES_cache-edge := 1
CASE_CLOCK_GATE_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
case_bench_files = $(CASE_CLOCK_GATE_MODEL) $(CASES_DIR)/$(1)/cells.v $(XCHECK_MACROS) \
  $(patsubst rtl/%,$(CASES_DIR)/$(1)/rtl/%,$(RTL_FILES)) \
  $(addprefix tb/,ifu_ref_model.sv ifu_tb_program.sv ifu_tb_env.sv ifu_tb.sv)

case-input-bench-good:
	cp -r rtl $(CASES_DIR)/bench-good/rtl
	tclsh scripts/xcheck_cells.tcl $(CASES_DIR)/bench-good/cells.v $(CASE_CLOCK_GATE_MODEL)

case-input-bench-late-%:
	cp -r rtl $(CASES_DIR)/bench-late-$*/rtl
	python3 tests/cases/rtl_edit.py delay-register rtl/ifu_config_regs.sv \
	  $(CASES_DIR)/bench-late-$*/rtl/ifu_config_regs.sv --name thread_cache_enable --cycles $(CASE_LATE_CYCLES_$*)
	tclsh scripts/xcheck_cells.tcl $(CASES_DIR)/bench-late-$*/cells.v $(CASE_CLOCK_GATE_MODEL)

case-check-bench-%:
	$(call sim_bench,$(CASES_DIR)/bench-$*,$(call case_bench_files,bench-$*),+test=cache_disable +period_ns=1.111)

# repair census of the top with the tree step's database left out
case-input-census-missing-stage:
	mkdir -p $(CASES_DIR)/census-missing-stage/results
	for stage in $(filter-out 4_1_cts,$(CENSUS_STAGES)); do \
	  ln -s $(abspath $(CENSUS_RESULTS))/$$stage.odb $(CASES_DIR)/census-missing-stage/results/; done

case-check-census-missing-stage:
	$(MAKE) --no-print-directory repair-census CENSUS_RESULTS=$(CASES_DIR)/census-missing-stage/results \
	  CENSUS_DIR=$(CASES_DIR)/census-missing-stage/census

# power split with a repair list that names an instance the table lacks
case-input-power-repair-unknown:
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(CASES_DIR)/power-repair-unknown/instances.tsv
	printf 'hold1\tHB1xp67_ASAP7_75t_L\t1e-06\t1e-06\t1e-09\t2.001e-06\n' >> $(CASES_DIR)/power-repair-unknown/instances.tsv
	printf 'hold1\nhold9\n' > $(CASES_DIR)/power-repair-unknown/repair.list

case-check-power-repair-unknown:
	python3 scripts/power_split.py $(CASES_DIR)/power-repair-unknown/instances.tsv \
	  --repair-list $(CASES_DIR)/power-repair-unknown/repair.list

# partition budgets against the routed top, with the issue group's minimum
# raised above the top's arrivals in the sign-off configuration and in both
# modes' constraints
case-input-budgets-good:
	cp signoff/ifu_thread.toml $(CASES_DIR)/budgets-good/
	cp -r constraints $(CASES_DIR)/budgets-good/constraints

case-input-budgets-raised:
	python3 tests/cases/budget_edit.py --port pk_take --min-ps 200 --toml signoff/ifu_thread.toml \
	  --constraints constraints --out $(CASES_DIR)/budgets-raised

case-check-budgets-%: CASE_BUDGETS = $(CASES_DIR)/budgets-$*/ifu_thread.toml
case-check-budgets-%: CASE_BUDGETS_SDC = $(CASES_DIR)/budgets-$*/constraints
case-check-budgets-%:
	$(call budget_check,$(call case_thread_level,budgets-$*),$(CASES_DIR)/budgets-$*/tables,$(CASE_BUDGETS),$(CASE_BUDGETS_SDC))
