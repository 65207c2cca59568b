# RELEASE 4.0: THE 1,333 MHZ GRADE
# The fifth patch (the retiming) applies to the copy that carries the four earlier patches. Its RTL is
# synthesized at 750 ps with the grade's settings and laid out with release 3.2's (grade_1333/config.mk).
GRADE_1333_PATCH := eco/grade_1333_retiming.patch
# The aligned tests corrected for the clock ratio, over the locked bench
GRADE_1333_BENCH_PATCH := tests/grade_1333/aligned_bench.patch
GRADE_1333_BUILD := build/grade_1333
GRADE_1333_SOURCE := $(GRADE_1333_BUILD)/source
GRADE_1333_FLOW_BUILD := $(GRADE_1333_BUILD)/flow
GRADE_1333_NETLIST := $(GRADE_1333_FLOW_BUILD)/synth/$(DESIGN).v
GRADE_1333_RTL_FILES = $(sort $(wildcard $(GRADE_1333_SOURCE)/rtl/*.sv))
GRADE_1333_CONFIG := grade_1333/config.mk
GRADE_1333_SIGNOFF_CONFIG := signoff/$(DESIGN)_1333.toml
GRADE_1333_SDC := constraints/$(DESIGN)_1333.flow.sdc
GRADE_1333_SDC_SETTINGS := constraints/$(DESIGN)_1333.sdc
GRADE_1333_RESULTS := $(GRADE_1333_FLOW_BUILD)/results/asap7/$(DESIGN)/base
GRADE_1333_LOGS := $(GRADE_1333_FLOW_BUILD)/logs/asap7/$(DESIGN)/base
GRADE_1333_MACROS := $(TWO_CLOCK_MACROS)
# clk_core's simulated period, from the design description
GRADE_1333_SIM_PERIOD := $(shell sed -n '/"port": "clk_core"/{n;s/.*"period_ns": *\([0-9.]*\).*/\1/p}' grade_1333/sawfish_tr_1333.json)
GRADE_1333_MAKE = $(GRADE_MAKE) BUILD=$(GRADE_1333_FLOW_BUILD) NETLIST=$(GRADE_1333_NETLIST) RTL_FILES="$(GRADE_1333_RTL_FILES)" \
	FLOW_SDC=$(GRADE_1333_SDC) SDC_SETTINGS=$(GRADE_1333_SDC_SETTINGS) \
	FLOW_CONFIG=$(GRADE_1333_CONFIG) SIGNOFF_CONFIG=$(GRADE_1333_SIGNOFF_CONFIG) \
	SYNTH_MACROS="$(GRADE_1333_MACROS)" EQ_MACROS="$(GRADE_1333_MACROS)" SAWFISH_MACROS="$(GRADE_1333_MACROS)"
$(GRADE_1333_NETLIST): $(GRADE_1333_SDC_SETTINGS)

.PHONY: grade-1333-source grade-1333-synth grade-1333-place grade-1333-layout

grade-1333-source: $(GRADE_1333_SOURCE)/.applied

$(GRADE_1333_SOURCE)/.applied: $(TWO_CLOCK_SOURCE)/.applied $(GRADE_1333_PATCH) $(GRADE_1333_BENCH_PATCH)
	rm -rf $(GRADE_1333_SOURCE) && mkdir -p $(GRADE_1333_SOURCE)
	cp -r $(TWO_CLOCK_SOURCE)/rtl $(TWO_CLOCK_SOURCE)/model $(TWO_CLOCK_SOURCE)/tb $(GRADE_1333_SOURCE)/
	$(call apply_patch,$(GRADE_1333_SOURCE),$(GRADE_1333_PATCH))
	$(call apply_patch,$(GRADE_1333_SOURCE),$(GRADE_1333_BENCH_PATCH))
	touch $@

grade-1333-synth: grade-1333-source
	$(GRADE_1333_MAKE) synth

grade-1333-place: grade-1333-synth
	$(GRADE_1333_MAKE) place

grade-1333-layout: grade-1333-synth
	$(GRADE_1333_MAKE) finish

# TRIAL
# Synthesis at 750 ps and placement on release 3.2's floorplan, with scan, macro gates, OCV and uncertainty
# in, then the worst setup at SS of each unit and of each register class (scripts/report_stages.tcl).
# GRADE_1333_TRIAL_RTL names the source: release 3.2's (two-clock-source) for the baseline trial, the
# fifth patch's by default. GRADE_1333_TRIAL_STAGE takes the trial further (cts, route or finish).
GRADE_1333_TRIAL_BUILD ?= build/grade_1333_trial
GRADE_1333_TRIAL_SOURCE ?= $(GRADE_1333_SOURCE)
GRADE_1333_STAGES_LIMIT ?= 60
GRADE_1333_TRIAL_STAGE ?= place
GRADE_1333_TRIAL_RESULTS = $(GRADE_1333_TRIAL_BUILD)/results/asap7/$(DESIGN)/base
.PHONY: grade-1333-trial grade-1333-trial-report
grade-1333-trial: $(GRADE_1333_TRIAL_SOURCE)/.applied
	$(GRADE_1333_MAKE) BUILD=$(GRADE_1333_TRIAL_BUILD) NETLIST=$(GRADE_1333_TRIAL_BUILD)/synth/$(DESIGN).v \
	  RTL_FILES="$(sort $(wildcard $(GRADE_1333_TRIAL_SOURCE)/rtl/*.sv))" $(GRADE_1333_TRIAL_STAGE)
	$(MAKE) --no-print-directory grade-1333-trial-report

grade-1333-trial-report:
	TRIAL_ODB=$(abspath $(GRADE_1333_TRIAL_RESULTS))/3_5_place_dp.odb TRIAL_SDC=$(abspath $(GRADE_1333_TRIAL_RESULTS))/3_place.sdc \
	  TRIAL_PARASITICS=placement $(call run_layout_script,scripts/report_trial.tcl,$(GRADE_1333_TRIAL_BUILD)/report_trial.log) \
	  || { tail -n 20 $(GRADE_1333_TRIAL_BUILD)/report_trial.log; exit 1; }
	sed -n '/^unit /,$$p' $(GRADE_1333_TRIAL_BUILD)/report_trial.log
	TRIAL_ODB=$(abspath $(GRADE_1333_TRIAL_RESULTS))/3_5_place_dp.odb TRIAL_SDC=$(abspath $(GRADE_1333_TRIAL_RESULTS))/3_place.sdc \
	  TRIAL_PARASITICS=placement STAGES_LIMIT=$(GRADE_1333_STAGES_LIMIT) $(call run_layout_script,scripts/report_stages.tcl,$(GRADE_1333_TRIAL_BUILD)/report_stages.log) \
	  || { tail -n 20 $(GRADE_1333_TRIAL_BUILD)/report_stages.log; exit 1; }
	sed -n '/^register class /,$$p' $(GRADE_1333_TRIAL_BUILD)/report_stages.log

# MACRO CLOCK PINS AND INPUTS
# As release 3.2's, on this release's layout and clock period
GRADE_1333_MACRO_ENV = SAWFISH_MACROS='$(GRADE_1333_MACROS)' PERIOD_SDC=$(GRADE_1333_SDC_SETTINGS)
.PHONY: grade-1333-macro-clocks grade-1333-macro-inputs
grade-1333-macro-clocks:
	mkdir -p $(GRADE_1333_BUILD)/macro_clocks
	$(GRADE_1333_MACRO_ENV) $(MAKE) --no-print-directory gated-macro-clocks MACRO_CLOCK_RESULTS=$(GRADE_1333_RESULTS) \
	  MACRO_CLOCK_STAGE=6_final MACRO_CLOCK_LOG=$(GRADE_1333_BUILD)/macro_clocks/6_final.log

grade-1333-macro-inputs:
	$(GRADE_1333_MACRO_ENV) $(MAKE) --no-print-directory gated-macro-inputs gated-macro-inputs-final \
	  MACRO_INPUTS_RESULTS=$(GRADE_1333_RESULTS) MACRO_INPUTS_OUT=$(GRADE_1333_BUILD)/macro_inputs
	$(GRADE_1333_MACRO_ENV) MACRO_INPUTS_ODB=$(abspath $(GRADE_1333_RESULTS))/6_final.odb MACRO_INPUTS_SPEF=$(abspath $(GRADE_1333_RESULTS))/6_final.spef \
	  MACRO_INPUTS_SDC='$(abspath $(GRADE_1333_SDC_SETTINGS) constraints/$(DESIGN).shift.sdc)' \
	  $(call run_layout_script,scripts/report_macro_inputs.tcl,$(GRADE_1333_BUILD)/macro_inputs/macro_inputs_shift.log) \
	  || { tail -n 5 $(GRADE_1333_BUILD)/macro_inputs/macro_inputs_shift.log; exit 1; }
	sed -n '/^macro /,$$p' $(GRADE_1333_BUILD)/macro_inputs/macro_inputs_shift.log

# CHECKS
# Release 3.2's own checks on this release's layout and source: equivalence of the final netlist, the
# four-state reset check with the tap-table valid bits, scan shift with the register files' collision check
# off, the loop latency, the floorplan (with the register files' M4 obstructions) and pins, the clock and
# the cells, the macro clock pins and inputs with the gating checks, and the hold-buffer count.
GRADE_1333_CHECKS_BUILD := $(GRADE_1333_BUILD)/own_checks
GRADE_1333_SCAN = SCAN_NETLIST=$(GRADE_1333_RESULTS)/6_final.v CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD) \
	GATE_SIMULATION_OPTIONS='$(GATE_SIMULATION_OPTIONS) +regfile_collisions_off'
GRADE_1333_LOOP_LATENCY = LOOP_LATENCY_BUILD=$(GRADE_1333_CHECKS_BUILD)/loop_latency \
	LOOP_LATENCY_FILES="$(MACRO_MODELS) $(GRADE_1333_RTL_FILES) $(GRADE_1333_SOURCE)/model/sawfish_tr_model_pkg.sv \
	  $(GRADE_1333_SOURCE)/tb/sawfish_tr_tb_pkg.sv $(GRADE_1333_SOURCE)/tb/sawfish_tr_tb.sv tb/loop_latency_check.sv" \
	LOOP_LATENCY_OPTIONS="-I$(GRADE_1333_SOURCE)/tb -I$(GRADE_1333_SOURCE)/model -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v +period_ns=$(GRADE_1333_SIM_PERIOD)"
GRADE_1333_RESET_X = CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD) RESET_X_OPTIONS=-DTAP_READ_FILTER
GRADE_1333_LAYOUT_ENV = $(GRADE_1333_MACRO_ENV) FLOORPLAN_CONFIG=$(abspath $(GRADE_1333_CONFIG)) \
	$(foreach name,PIN_TEST_START PIN_TEST_PITCH PIN_APB_START,$(name)=$(call compact_setting,$(name)))
GRADE_1333_CHECK_MAKE = $(GRADE_1333_LAYOUT_ENV) $(GRADE_1333_MAKE) \
	CELLS_CHECK_ENV="CELLS_CHECK_DEF=$(abspath $(GRADE_1333_RESULTS))/6_final.def UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)"

.PHONY: grade-1333-checks grade-1333-test-checks
grade-1333-checks: grade-1333-source
	$(GRADE_1333_MAKE) equivalence-final
	$(GRADE_1333_MAKE) $(GRADE_1333_RESET_X) reset-xcheck
	grep 'tap-table valid bits checked in' $(GRADE_1333_CHECKS_BUILD)/reset_x.log
	$(GRADE_1333_MAKE) $(GRADE_1333_SCAN) scan-shift
	! grep '$(TWO_CLOCK_MACRO_MODEL_MESSAGE)' $(GRADE_1333_CHECKS_BUILD)/scan_shift.log
	$(GRADE_1333_MAKE) $(GRADE_1333_LOOP_LATENCY) loop-latency-check
	$(GRADE_1333_CHECK_MAKE) check-floorplan check-pins check-clock check-cells
	$(MAKE) --no-print-directory grade-1333-macro-inputs grade-1333-macro-clocks
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_RESULTS=$(GRADE_1333_RESULTS)

# Each check must still reject its bad case on release 4.0, as on release 3.2
grade-1333-test-checks: grade-1333-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(GRADE_1333_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(GRADE_1333_RESULTS)/6_final.v > $(GRADE_1333_CHECKS_BUILD)/scan_cut.v
	! $(GRADE_1333_MAKE) $(GRADE_1333_SCAN) SCAN_NETLIST=$(GRADE_1333_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(GRADE_1333_CHECKS_BUILD)/bad_scan/scan_shift.log
	sed 's/\(scan chain 0: \)[0-9]*/\1999/' $(GRADE_1333_LOGS)/3_3_place_gp.log > $(GRADE_1333_CHECKS_BUILD)/bad_lengths_stitch.log
	! $(GRADE_1333_MAKE) $(GRADE_1333_SCAN) SCAN_STITCH_LOG=$(abspath $(GRADE_1333_CHECKS_BUILD))/bad_lengths_stitch.log CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD)/bad_lengths scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(GRADE_1333_CHECKS_BUILD)/bad_lengths/scan_shift.log
	! $(GRADE_1333_MAKE) $(GRADE_1333_SCAN) GATE_SIMULATION_OPTIONS='$(GATE_SIMULATION_OPTIONS)' CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD)/bad_collisions scan-shift > /dev/null 2>&1
	grep -Eq '$(TWO_CLOCK_MACRO_MODEL_MESSAGE) .*: (read|write) of word' $(GRADE_1333_CHECKS_BUILD)/bad_collisions/scan_shift.log
	rm -rf $(GRADE_1333_CHECKS_BUILD)/bad_rtl && mkdir -p $(GRADE_1333_CHECKS_BUILD)/bad_rtl && cp -r $(GRADE_1333_SOURCE)/rtl $(GRADE_1333_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(GRADE_1333_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_valid_not_cleared.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(GRADE_1333_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" RESET_X_OPTIONS=-DTAP_READ_FILTER \
	  CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'tap-table valid bits 1111 under core reset' $(GRADE_1333_CHECKS_BUILD)/bad_reset/reset_x.log
	$(GRADE_1333_MAKE) $(GRADE_1333_LOOP_LATENCY) test-loop-latency-check
	$(GRADE_1333_CHECK_MAKE) PINS_CHECK_DEF=$(GRADE_1333_RESULTS)/6_final.def test-checks test-floorplan-check
	$(MAKE) --no-print-directory grade-1333-test-floorplan-check
	$(MAKE) --no-print-directory test-hold-count HOLD_COUNT_RESULTS=$(GRADE_1333_RESULTS)
	$(MAKE) --no-print-directory test-source-copy
	@echo "the own checks fail on their bad cases on release 4.0"

# The register files' floorplan cases of release 3.2, and a register file left without its obstructions
GRADE_1333_FLOORPLAN_CASE = FLOORPLAN_ODB=$(abspath $(GRADE_1333_RESULTS))/2_floorplan.odb \
	SYNCHRONIZER_LIST=$(abspath $(GRADE_1333_FLOW_BUILD))/synth/synchronizers.txt $(GRADE_1333_LAYOUT_ENV)
.PHONY: grade-1333-test-floorplan-check
grade-1333-test-floorplan-check:
	mkdir -p $(GRADE_1333_CHECKS_BUILD)
	! FLOORPLAN_CASE=$(abspath tests/cases/register_file_facing_east.tcl) $(GRADE_1333_FLOORPLAN_CASE) \
	  $(call run_layout_script,scripts/check_floorplan.tcl,$(GRADE_1333_CHECKS_BUILD)/bad_register_file_facing.log)
	grep 'FAIL: u_capture_buffer_y.u_ram has its pins facing east' $(GRADE_1333_CHECKS_BUILD)/bad_register_file_facing.log
	! FLOORPLAN_CASE=$(abspath tests/cases/register_file_channel_narrow.tcl) $(GRADE_1333_FLOORPLAN_CASE) \
	  $(call run_layout_script,scripts/check_floorplan.tcl,$(GRADE_1333_CHECKS_BUILD)/bad_register_file_channel.log)
	grep 'FAIL: u_capture_buffer_x.u_ram and u_capture_buffer_y.u_ram leave a .* under 12 um' $(GRADE_1333_CHECKS_BUILD)/bad_register_file_channel.log
	! FLOORPLAN_CASE=$(abspath tests/cases/register_file_unobstructed.tcl) $(GRADE_1333_FLOORPLAN_CASE) \
	  $(call run_layout_script,scripts/check_floorplan.tcl,$(GRADE_1333_CHECKS_BUILD)/bad_register_file_obstruction.log)
	grep 'FAIL: u_capture_buffer_x.u_ram has no M4 obstruction over it' $(GRADE_1333_CHECKS_BUILD)/bad_register_file_obstruction.log
	grep 'FAIL: u_capture_buffer_x.u_ram has no V4 obstruction over it' $(GRADE_1333_CHECKS_BUILD)/bad_register_file_obstruction.log
	grep -q 'check_floorplan: FAIL, 2 faults' $(GRADE_1333_CHECKS_BUILD)/bad_register_file_obstruction.log

# PIN ORDER, HAND-OFF VIEWS AND OFFSET TABLE
# The views by the rules and checks of release 1.0 at this release's period, the abstract and pin order
# equal to release 3.2's (two pins swapped must fail), and the paths into and out of every tap-table clock
# pin in both modes
GRADE_1333_HANDOFF_DIR := $(GRADE_1333_BUILD)/handoff
.PHONY: grade-1333-handoff grade-1333-offsets
grade-1333-handoff: grade-1333-source
	$(GRADE_1333_MACRO_ENV) $(GRADE_1333_MAKE) HANDOFF_DIR=$(GRADE_1333_HANDOFF_DIR) VIEWS_SCRATCH=$(GRADE_1333_BUILD)/views_scratch handoff test-handoff-check
	grep -q 'fakeregfile_128x64' $(GRADE_1333_HANDOFF_DIR)/$(DESIGN).v
	cmp $(TWO_CLOCK_HANDOFF_DIR)/$(DESIGN).lef $(GRADE_1333_HANDOFF_DIR)/$(DESIGN).lef
	$(MAKE) --no-print-directory compact-pin-order PIN_ORDER_REFERENCE=$(TWO_CLOCK_HANDOFF_DIR)/$(DESIGN).pins \
	  PIN_ORDER_FILE=$(GRADE_1333_HANDOFF_DIR)/$(DESIGN).pins COMPACT_CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD)
	sed -e 's/^chn_xq\[0\] /chn_xq[@] /' -e 's/^chn_xq\[1\] /chn_xq[0] /' -e 's/^chn_xq\[@\] /chn_xq[1] /' \
	  $(GRADE_1333_HANDOFF_DIR)/$(DESIGN).pins > $(GRADE_1333_CHECKS_BUILD)/pins_swapped.pins
	! $(MAKE) --no-print-directory compact-pin-order PIN_ORDER_REFERENCE=$(TWO_CLOCK_HANDOFF_DIR)/$(DESIGN).pins \
	  PIN_ORDER_FILE=$(GRADE_1333_CHECKS_BUILD)/pins_swapped.pins COMPACT_CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD) \
	  > $(GRADE_1333_CHECKS_BUILD)/bad_pin_order.log 2>&1
	grep -q 'differ' $(GRADE_1333_CHECKS_BUILD)/bad_pin_order.log
	@echo "grade-1333-handoff: abstract and pin order equal release 3.2's"

grade-1333-offsets:
	$(GRADE_1333_MACRO_ENV) $(MAKE) --no-print-directory grade-offsets OFFSETS_RESULTS=$(GRADE_1333_RESULTS) OFFSETS_BUILD=$(GRADE_1333_CHECKS_BUILD)

# ROUTING DEMAND, APB-TO-CORE CROSSING AND PICTURE
.PHONY: grade-1333-congestion grade-1333-crossing grade-1333-picture
grade-1333-congestion:
	$(MAKE) --no-print-directory gated-congestion CONGESTION_RESULTS=$(GRADE_1333_RESULTS) CONGESTION_LOGS=$(GRADE_1333_LOGS) \
	  CONGESTION_OUT=$(GRADE_1333_BUILD)/congestion MACRO_LEFS='$(foreach macro,$(GRADE_1333_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)'

grade-1333-crossing:
	$(GRADE_1333_MACRO_ENV) $(MAKE) --no-print-directory compact-crossing COMPACT_RESULTS=$(GRADE_1333_RESULTS) COMPACT_CHECKS_BUILD=$(GRADE_1333_CHECKS_BUILD)

grade-1333-picture:
	$(GRADE_1333_MACRO_ENV) $(GRADE_1333_MAKE) picture PICTURE_OUT=$(GRADE_1333_CHECKS_BUILD)/layout_1333_600.png
	convert $(GRADE_1333_CHECKS_BUILD)/layout_1333_600.png -resize 545x545 -colors 64 doc/layout_1333.png
	ls -l doc/layout_1333.png

# CONTINUOUS INTEGRATION
# Release 4.0's flow through global placement with its spares and stitch, the floorplan check, the placed
# netlist proved equal to the RTL with the proof's bad case, the early sign-off on the placed DEF, the pin
# check with its bad cases, the retiming bench with its bad patches, the source-copy rule's bad cases, and
# the corrected aligned tests with their bad patches. The configuration's function checks run in their own
# lane (grade-1333-function).
.PHONY: grade-1333-ci
grade-1333-ci: grade-1333-synth $(CELL_MODEL_DIR)/.done
	$(GRADE_1333_LAYOUT_ENV) $(GRADE_1333_MAKE) -j1 ci-flow
	$(GRADE_1333_MAKE) -j1 equivalence-placed test-equivalence-placed
	$(GRADE_1333_MACRO_ENV) $(GRADE_1333_MAKE) -j1 CI_DIR=$(CI_DIR)/grade_1333 early
	$(GRADE_1333_CHECK_MAKE) PINS_CHECK_DEF=$(GRADE_1333_RESULTS)/3_3_place_gp.def check-pins test-pins-check
	$(MAKE) --no-print-directory grade-1333-bench test-grade-1333-bench test-source-copy
	$(MAKE) --no-print-directory grade-1333-aligned-bench test-grade-1333-aligned-bench
