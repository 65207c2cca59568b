# RELEASE 3.1: GATED SRAM CLOCKS AND TAP-TABLE READ SUPPRESSION
# The third patch applies to the copy that carries the capture and insert patches. Its RTL is synthesized
# with the grade's settings and laid out with the derivative's (gated/config.mk).
GATED_PATCH := eco/gated_clocks.patch
GATED_BUILD := build/gated
GATED_SOURCE := $(GATED_BUILD)/source
GATED_FLOW_BUILD := $(GATED_BUILD)/flow
GATED_NETLIST := $(GATED_FLOW_BUILD)/synth/$(DESIGN).v
GATED_RTL_FILES = $(sort $(wildcard $(GATED_SOURCE)/rtl/*.sv))
GATED_CONFIG := gated/config.mk
GATED_SIGNOFF_CONFIG := signoff/$(DESIGN)_1200_gated.toml
GATED_RESULTS := $(GATED_FLOW_BUILD)/results/asap7/$(DESIGN)/base
GATED_LOGS := $(GATED_FLOW_BUILD)/logs/asap7/$(DESIGN)/base
GATED_MAKE = $(GRADE_MAKE) BUILD=$(GATED_FLOW_BUILD) NETLIST=$(GATED_NETLIST) RTL_FILES="$(GATED_RTL_FILES)" \
	FLOW_CONFIG=$(GATED_CONFIG) SIGNOFF_CONFIG=$(GATED_SIGNOFF_CONFIG)

.PHONY: gated-source gated-synth gated-place gated-layout

gated-source: $(GATED_SOURCE)/.applied

$(GATED_SOURCE)/.applied: $(INSERT_SOURCE)/.applied $(GATED_PATCH)
	rm -rf $(GATED_SOURCE) && mkdir -p $(GATED_SOURCE)
	cp -r $(INSERT_SOURCE)/rtl $(INSERT_SOURCE)/model $(INSERT_SOURCE)/tb $(GATED_SOURCE)/
	$(call apply_patch,$(GATED_SOURCE),$(GATED_PATCH))
	touch $@

gated-synth: gated-source
	$(GATED_MAKE) synth

gated-place: gated-synth
	$(GATED_MAKE) place

gated-layout: gated-synth
	$(GATED_MAKE) finish

# CLOCK-TREE TRIAL
# The tree with the gates in place of the leaf-buffer copies, built on the trial placement without tap-table
# offsets (TAP_TABLE_CLOCK_LEVELS = 0), read at each macro clock pin against release 3.0's copies.
GATED_TRIAL_BUILD ?= build/gated_trial
GATED_TRIAL_RESULTS = $(GATED_TRIAL_BUILD)/results/asap7/$(DESIGN)/base
GATED_TRIAL_SETTINGS ?= TAP_TABLE_CLOCK_LEVELS=0
MACRO_CLOCK_ENV = MACRO_CLOCK_SDC='$(abspath $(PERIOD_SDC) constraints/$(DESIGN).func.sdc)' \
	MACRO_CLOCK_PARASITICS=$(abspath flow/parasitics.tcl)
.PHONY: gated-trial gated-macro-clocks
gated-trial: gated-synth
	$(GATED_MAKE) BUILD=$(GATED_TRIAL_BUILD) $(GATED_TRIAL_SETTINGS) cts
	$(MAKE) --no-print-directory gated-macro-clocks MACRO_CLOCK_RESULTS=$(GATED_TRIAL_RESULTS) MACRO_CLOCK_STAGE=4_1_tree
	$(MAKE) --no-print-directory gated-macro-clocks MACRO_CLOCK_RESULTS=$(COMPACT_RESULTS) MACRO_CLOCK_STAGE=4_1_tree

# Arrival, stage delay and slew at every macro clock pin, and its offset from the registers' mean
MACRO_CLOCK_RESULTS ?= $(GATED_RESULTS)
MACRO_CLOCK_STAGE ?= 6_final
MACRO_CLOCK_LOG = $(GATED_BUILD)/macro_clocks/$(subst /,_,$(MACRO_CLOCK_RESULTS))_$(MACRO_CLOCK_STAGE).log
gated-macro-clocks:
	mkdir -p $(GATED_BUILD)/macro_clocks
	MACRO_CLOCK_DEF=$(abspath $(MACRO_CLOCK_RESULTS))/$(MACRO_CLOCK_STAGE).def \
	  $(if $(filter 6_final,$(MACRO_CLOCK_STAGE)),MACRO_CLOCK_SPEF=$(abspath $(MACRO_CLOCK_RESULTS))/6_final.spef) $(MACRO_CLOCK_ENV) \
	  $(call run_layout_script,scripts/report_macro_clocks.tcl,$(MACRO_CLOCK_LOG)) || { tail -n 5 $(MACRO_CLOCK_LOG); exit 1; }
	sed -n '/^macro /,$$p' $(MACRO_CLOCK_LOG)

# Worst hold at FF and setup at SS into and out of each macro, and the cells that the post-tree repair added
# on the way into each, read on the repaired tree
MACRO_INPUTS_RESULTS ?= $(GATED_RESULTS)
MACRO_INPUTS_OUT ?= $(GATED_BUILD)/macro_inputs
.PHONY: gated-macro-inputs
gated-macro-inputs:
	mkdir -p $(MACRO_INPUTS_OUT)
	MACRO_INPUTS_ODB=$(abspath $(MACRO_INPUTS_RESULTS))/4_1_tree.odb MACRO_INPUTS_WRITE_LIST=$(abspath $(MACRO_INPUTS_OUT))/tree_instances.txt \
	  $(call run_layout_script,scripts/report_macro_inputs.tcl,$(MACRO_INPUTS_OUT)/tree_instances.log) || { tail -n 5 $(MACRO_INPUTS_OUT)/tree_instances.log; exit 1; }
	MACRO_INPUTS_ODB=$(abspath $(MACRO_INPUTS_RESULTS))/4_1_cts.odb MACRO_INPUTS_BEFORE=$(abspath $(MACRO_INPUTS_OUT))/tree_instances.txt \
	  MACRO_INPUTS_SDC='$(abspath $(PERIOD_SDC) constraints/$(DESIGN).func.sdc)' \
	  $(call run_layout_script,scripts/report_macro_inputs.tcl,$(MACRO_INPUTS_OUT)/macro_inputs.log) || { tail -n 5 $(MACRO_INPUTS_OUT)/macro_inputs.log; exit 1; }
	sed -n '/^macro /,$$p' $(MACRO_INPUTS_OUT)/macro_inputs.log

# CHECKS
# The project's own checks on release 3.1 and its RTL: equivalence of the final netlist, the four-state reset
# check with the tap-table valid bits held low under core reset, scan shift with the stitch's chain lengths,
# the loop latency, the floorplan and pins against the derivative's settings, the clock and the cells, the
# macro clock pins and inputs with the gating checks, and the hold-buffer count from the databases.
GATED_CHECKS_BUILD := $(GATED_BUILD)/own_checks
GATED_SCAN = SCAN_NETLIST=$(GATED_RESULTS)/6_final.v CHECKS_BUILD=$(GATED_CHECKS_BUILD)
GATED_LOOP_LATENCY = LOOP_LATENCY_BUILD=$(GATED_CHECKS_BUILD)/loop_latency \
	LOOP_LATENCY_FILES="$(MACRO_MODELS) $(GATED_RTL_FILES) $(GATED_SOURCE)/model/sawfish_tr_model_pkg.sv \
	  $(GATED_SOURCE)/tb/sawfish_tr_tb_pkg.sv $(GATED_SOURCE)/tb/sawfish_tr_tb.sv tb/loop_latency_check.sv" \
	LOOP_LATENCY_OPTIONS="-I$(GATED_SOURCE)/tb -I$(GATED_SOURCE)/model -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
GATED_RESET_X = CHECKS_BUILD=$(GATED_CHECKS_BUILD) RESET_X_OPTIONS=-DTAP_READ_FILTER
GATED_LAYOUT_ENV = FLOORPLAN_CONFIG=$(abspath $(GATED_CONFIG)) \
	$(foreach name,PIN_TEST_START PIN_TEST_PITCH PIN_APB_START,$(name)=$(call compact_setting,$(name)))
GATED_CHECK_MAKE = $(GATED_LAYOUT_ENV) $(GATED_MAKE) \
	CELLS_CHECK_ENV="CELLS_CHECK_DEF=$(abspath $(GATED_RESULTS))/6_final.def UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)"

.PHONY: gated-checks gated-test-checks
gated-checks: gated-source
	$(GATED_MAKE) equivalence-final
	$(GATED_MAKE) $(GATED_RESET_X) reset-xcheck
	grep 'tap-table valid bits checked in' $(GATED_CHECKS_BUILD)/reset_x.log
	$(GATED_MAKE) $(GATED_SCAN) scan-shift
	$(GATED_MAKE) $(GATED_LOOP_LATENCY) loop-latency-check
	$(GATED_CHECK_MAKE) check-floorplan check-pins check-clock check-cells
	$(MAKE) --no-print-directory gated-macro-inputs gated-macro-inputs-final gated-macro-clocks
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_RESULTS=$(GATED_RESULTS)

# Each check must still reject its bad case on release 3.1: the derivative's cases, core reset that no
# longer clears the tap-table valid bits, and the hold count's cases.
gated-test-checks: gated-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(GATED_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(GATED_RESULTS)/6_final.v > $(GATED_CHECKS_BUILD)/scan_cut.v
	! $(GATED_MAKE) $(GATED_SCAN) SCAN_NETLIST=$(GATED_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(GATED_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(GATED_CHECKS_BUILD)/bad_scan/scan_shift.log
	! $(GATED_MAKE) $(GATED_SCAN) SCAN_STITCH_LOG=$(GRADE_LOGS)/3_3_place_gp.log CHECKS_BUILD=$(GATED_CHECKS_BUILD)/bad_lengths scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(GATED_CHECKS_BUILD)/bad_lengths/scan_shift.log
	rm -rf $(GATED_CHECKS_BUILD)/bad_rtl && mkdir -p $(GATED_CHECKS_BUILD)/bad_rtl && cp -r $(GATED_SOURCE)/rtl $(GATED_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(GATED_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_valid_not_cleared.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(GATED_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" RESET_X_OPTIONS=-DTAP_READ_FILTER \
	  CHECKS_BUILD=$(GATED_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'tap-table valid bits 1111 under core reset' $(GATED_CHECKS_BUILD)/bad_reset/reset_x.log
	$(GATED_MAKE) $(GATED_LOOP_LATENCY) test-loop-latency-check
	$(GATED_CHECK_MAKE) PINS_CHECK_DEF=$(GATED_RESULTS)/6_final.def test-checks test-floorplan-check
	$(MAKE) --no-print-directory test-hold-count HOLD_COUNT_RESULTS=$(GATED_RESULTS)
	@echo "the own checks fail on their bad cases on release 3.1"

# PIN ORDER, HAND-OFF VIEWS AND OFFSET TABLE
# The views by the rules and checks of release 1.0, the pin order held to release 2.0's (two pins swapped
# must fail), and the paths into and out of every tap-table clock pin in both modes
GATED_HANDOFF_DIR := $(GATED_BUILD)/handoff
.PHONY: gated-handoff gated-offsets
gated-handoff: gated-source
	$(GATED_MAKE) HANDOFF_DIR=$(GATED_HANDOFF_DIR) VIEWS_SCRATCH=$(GATED_BUILD)/views_scratch handoff test-handoff-check
	$(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEWS_SCRATCH=$(GRADE_BUILD)/views_scratch $(GRADE_HANDOFF_DIR)/$(DESIGN).pins
	$(MAKE) --no-print-directory compact-pin-order PIN_ORDER_FILE=$(GATED_HANDOFF_DIR)/$(DESIGN).pins COMPACT_CHECKS_BUILD=$(GATED_CHECKS_BUILD)
	sed -e 's/^chn_xq\[0\] /chn_xq[@] /' -e 's/^chn_xq\[1\] /chn_xq[0] /' -e 's/^chn_xq\[@\] /chn_xq[1] /' \
	  $(GATED_HANDOFF_DIR)/$(DESIGN).pins > $(GATED_CHECKS_BUILD)/pins_swapped.pins
	! $(MAKE) --no-print-directory compact-pin-order PIN_ORDER_FILE=$(GATED_CHECKS_BUILD)/pins_swapped.pins COMPACT_CHECKS_BUILD=$(GATED_CHECKS_BUILD) \
	  > $(GATED_CHECKS_BUILD)/bad_pin_order.log 2>&1
	grep -q 'differ' $(GATED_CHECKS_BUILD)/bad_pin_order.log

gated-offsets:
	$(MAKE) --no-print-directory grade-offsets OFFSETS_RESULTS=$(GATED_RESULTS) OFFSETS_BUILD=$(GATED_CHECKS_BUILD)

# CONTINUOUS INTEGRATION
# Release 3.1's flow through global placement with its spares and stitch, the floorplan check, the placed
# netlist proved equal to the RTL, the early sign-off on the placed DEF, the pin check with its bad cases, the extra bench with its bad patches, and the
# reset check's valid bits with their bad case.
.PHONY: gated-ci
gated-ci: gated-synth $(CELL_MODEL_DIR)/.done
	$(GATED_LAYOUT_ENV) $(GATED_MAKE) -j1 ci-flow
	$(GATED_MAKE) -j1 equivalence-placed
	$(GATED_MAKE) -j1 CI_DIR=$(CI_DIR)/gated early
	$(GATED_CHECK_MAKE) PINS_CHECK_DEF=$(GATED_RESULTS)/3_3_place_gp.def check-pins test-pins-check
	$(MAKE) --no-print-directory gated-bench test-gated-bench
	$(GATED_MAKE) $(GATED_RESET_X) reset-xcheck
	rm -rf $(GATED_CHECKS_BUILD)/bad_rtl && mkdir -p $(GATED_CHECKS_BUILD)/bad_rtl && cp -r $(GATED_SOURCE)/rtl $(GATED_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(GATED_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_valid_not_cleared.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(GATED_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" RESET_X_OPTIONS=-DTAP_READ_FILTER \
	  CHECKS_BUILD=$(GATED_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'tap-table valid bits 1111 under core reset' $(GATED_CHECKS_BUILD)/bad_reset/reset_x.log

# PICTURE
.PHONY: gated-picture
gated-picture:
	$(GATED_MAKE) picture PICTURE_OUT=$(GATED_CHECKS_BUILD)/layout_gated_600.png
	convert $(GATED_CHECKS_BUILD)/layout_gated_600.png -resize 545x545 -colors 64 doc/layout_gated.png
	ls -l doc/layout_gated.png

# The same on the final layout with its extracted parasitics
.PHONY: gated-macro-inputs-final
gated-macro-inputs-final:
	mkdir -p $(MACRO_INPUTS_OUT)
	MACRO_INPUTS_ODB=$(abspath $(MACRO_INPUTS_RESULTS))/6_final.odb MACRO_INPUTS_SPEF=$(abspath $(MACRO_INPUTS_RESULTS))/6_final.spef \
	  MACRO_INPUTS_SDC='$(abspath $(PERIOD_SDC) constraints/$(DESIGN).func.sdc)' \
	  $(call run_layout_script,scripts/report_macro_inputs.tcl,$(MACRO_INPUTS_OUT)/macro_inputs_final.log) || { tail -n 5 $(MACRO_INPUTS_OUT)/macro_inputs_final.log; exit 1; }
	sed -n '/^macro /,$$p' $(MACRO_INPUTS_OUT)/macro_inputs_final.log

# ROUTING DEMAND
# Demand per layer and gcell of the final global route, against each layer's mean capacity, for the M6
# reserve of the derivative
CONGESTION_RESULTS ?= $(GATED_RESULTS)
CONGESTION_LOGS ?= $(GATED_LOGS)
CONGESTION_OUT ?= $(GATED_BUILD)/congestion
.PHONY: gated-congestion
gated-congestion:
	mkdir -p $(CONGESTION_OUT)
	python3 scripts/congestion_map.py --def $(CONGESTION_RESULTS)/5_1_grt.def --guides $(CONGESTION_RESULTS)/route.guide \
	  --log $(CONGESTION_LOGS)/5_1_grt.log --report $(CONGESTION_OUT)/congestion.rpt $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --image $(CONGESTION_OUT)/congestion.ppm > $(CONGESTION_OUT)/congestion_map.txt
	cat $(CONGESTION_OUT)/congestion_map.txt

# APB-TO-CORE CROSSING
.PHONY: gated-crossing
gated-crossing:
	$(MAKE) --no-print-directory compact-crossing COMPACT_RESULTS=$(GATED_RESULTS) COMPACT_CHECKS_BUILD=$(GATED_CHECKS_BUILD)
