# RELEASE 3.2: TWO-CLOCK CAPTURE BUFFERS ON REGISTER FILES
# The fourth patch applies to the copy that carries the capture, insert and gated-clock patches. Its RTL is
# synthesized with the grade's settings, with the register file's view in place of the 128x64 SRAM's, and
# laid out with release 3.1's settings (two_clock/config.mk).
TWO_CLOCK_PATCH := eco/two_clock_capture.patch
TWO_CLOCK_BUILD := build/two_clock
TWO_CLOCK_SOURCE := $(TWO_CLOCK_BUILD)/source
TWO_CLOCK_FLOW_BUILD := $(TWO_CLOCK_BUILD)/flow
TWO_CLOCK_NETLIST := $(TWO_CLOCK_FLOW_BUILD)/synth/$(DESIGN).v
TWO_CLOCK_RTL_FILES = $(sort $(wildcard $(TWO_CLOCK_SOURCE)/rtl/*.sv))
TWO_CLOCK_CONFIG := two_clock/config.mk
TWO_CLOCK_SIGNOFF_CONFIG := signoff/$(DESIGN)_1200_two_clock.toml
TWO_CLOCK_RESULTS := $(TWO_CLOCK_FLOW_BUILD)/results/asap7/$(DESIGN)/base
TWO_CLOCK_LOGS := $(TWO_CLOCK_FLOW_BUILD)/logs/asap7/$(DESIGN)/base
TWO_CLOCK_MACROS := fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
TWO_CLOCK_MAKE = $(GRADE_MAKE) BUILD=$(TWO_CLOCK_FLOW_BUILD) NETLIST=$(TWO_CLOCK_NETLIST) RTL_FILES="$(TWO_CLOCK_RTL_FILES)" \
	FLOW_CONFIG=$(TWO_CLOCK_CONFIG) SIGNOFF_CONFIG=$(TWO_CLOCK_SIGNOFF_CONFIG) \
	SYNTH_MACROS="$(TWO_CLOCK_MACROS)" EQ_MACROS="$(TWO_CLOCK_MACROS)" SAWFISH_MACROS="$(TWO_CLOCK_MACROS)"

.PHONY: two-clock-source two-clock-synth two-clock-floorplan two-clock-place two-clock-layout

# The router's view of the register file: the kit's abstract with its M4 obstruction over the whole macro
TWO_CLOCK_REGISTER_FILE_LEF := $(TWO_CLOCK_BUILD)/views/fakeregfile_128x64.lef
$(TWO_CLOCK_REGISTER_FILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed '/^  OBS/,/^  END/{/LAYER M4/{n;s/RECT .*/RECT 0 0 8.360 33.600 ;/}}' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

two-clock-source: $(TWO_CLOCK_SOURCE)/.applied

$(TWO_CLOCK_SOURCE)/.applied: $(GATED_SOURCE)/.applied $(TWO_CLOCK_PATCH)
	rm -rf $(TWO_CLOCK_SOURCE) && mkdir -p $(TWO_CLOCK_SOURCE)
	cp -r $(GATED_SOURCE)/rtl $(GATED_SOURCE)/model $(GATED_SOURCE)/tb $(TWO_CLOCK_SOURCE)/
	$(call apply_patch,$(TWO_CLOCK_SOURCE),$(TWO_CLOCK_PATCH))
	touch $@

two-clock-synth: two-clock-source
	$(TWO_CLOCK_MAKE) synth

two-clock-floorplan: two-clock-synth $(TWO_CLOCK_REGISTER_FILE_LEF)
	$(TWO_CLOCK_MAKE) floorplan

two-clock-place: two-clock-synth $(TWO_CLOCK_REGISTER_FILE_LEF)
	$(TWO_CLOCK_MAKE) place

two-clock-layout: two-clock-synth $(TWO_CLOCK_REGISTER_FILE_LEF)
	$(TWO_CLOCK_MAKE) finish

# CLOCK-TREE TRIAL
# The tree with each register file's write gate on clk_core and read gate on clk_apb, built on the trial
# placement and read before repair at each macro clock pin, against release 3.1's capture-buffer pins
TWO_CLOCK_TRIAL_BUILD ?= build/two_clock_trial
TWO_CLOCK_TRIAL_RESULTS = $(TWO_CLOCK_TRIAL_BUILD)/results/asap7/$(DESIGN)/base
.PHONY: two-clock-trial
two-clock-trial: two-clock-synth $(TWO_CLOCK_REGISTER_FILE_LEF)
	$(TWO_CLOCK_MAKE) BUILD=$(TWO_CLOCK_TRIAL_BUILD) cts
	$(MAKE) --no-print-directory two-clock-macro-clocks TWO_CLOCK_CLOCK_RESULTS=$(TWO_CLOCK_TRIAL_RESULTS) TWO_CLOCK_CLOCK_STAGE=4_1_tree
	$(MAKE) --no-print-directory gated-macro-clocks MACRO_CLOCK_RESULTS=$(GATED_RESULTS) MACRO_CLOCK_STAGE=4_1_tree

# MACRO CLOCK PINS AND INPUTS
# Arrival, stage delay and slew at every macro clock pin (the register files' wclk on clk_core and rclk on
# clk_apb) against each clock's mean register arrival; worst hold at FF and setup at SS into the inputs of
# each macro clock pin, and the gating check of every macro gate
TWO_CLOCK_CLOCK_RESULTS ?= $(TWO_CLOCK_RESULTS)
TWO_CLOCK_CLOCK_STAGE ?= 6_final
TWO_CLOCK_MACRO_ENV = SAWFISH_MACROS='$(TWO_CLOCK_MACROS)'
.PHONY: two-clock-macro-clocks two-clock-macro-inputs
two-clock-macro-clocks:
	mkdir -p $(TWO_CLOCK_BUILD)/macro_clocks
	$(TWO_CLOCK_MACRO_ENV) $(MAKE) --no-print-directory gated-macro-clocks MACRO_CLOCK_RESULTS=$(TWO_CLOCK_CLOCK_RESULTS) \
	  MACRO_CLOCK_STAGE=$(TWO_CLOCK_CLOCK_STAGE) \
	  MACRO_CLOCK_LOG=$(TWO_CLOCK_BUILD)/macro_clocks/$(subst /,_,$(TWO_CLOCK_CLOCK_RESULTS))_$(TWO_CLOCK_CLOCK_STAGE).log

# In shift mode both ports of each register file and both trees take scan_clk, so the same is read on the
# final layout with the shift constraints, with the hold between the two trees.
two-clock-macro-inputs:
	$(TWO_CLOCK_MACRO_ENV) $(MAKE) --no-print-directory gated-macro-inputs gated-macro-inputs-final \
	  MACRO_INPUTS_RESULTS=$(TWO_CLOCK_RESULTS) MACRO_INPUTS_OUT=$(TWO_CLOCK_BUILD)/macro_inputs
	$(TWO_CLOCK_MACRO_ENV) MACRO_INPUTS_ODB=$(abspath $(TWO_CLOCK_RESULTS))/6_final.odb MACRO_INPUTS_SPEF=$(abspath $(TWO_CLOCK_RESULTS))/6_final.spef \
	  MACRO_INPUTS_SDC='$(abspath $(PERIOD_SDC) constraints/$(DESIGN).shift.sdc)' \
	  $(call run_layout_script,scripts/report_macro_inputs.tcl,$(TWO_CLOCK_BUILD)/macro_inputs/macro_inputs_shift.log) \
	  || { tail -n 5 $(TWO_CLOCK_BUILD)/macro_inputs/macro_inputs_shift.log; exit 1; }
	sed -n '/^macro /,$$p' $(TWO_CLOCK_BUILD)/macro_inputs/macro_inputs_shift.log

# CHECKS
# The project's own checks on release 3.2 and its RTL: equivalence of the final netlist, the four-state reset
# check with the tap-table valid bits, scan shift with the register files' collision check off and no other
# message from their model, the loop latency, the floorplan (register files facing west, their halo and
# channel) and pins against the release's settings, the clock and the cells, the macro clock pins and
# inputs with the gating checks of all ten gates, and the hold-buffer count from the databases.
TWO_CLOCK_CHECKS_BUILD := $(TWO_CLOCK_BUILD)/own_checks
TWO_CLOCK_MACRO_MODEL_MESSAGE := fakeregfile_128x64
TWO_CLOCK_SCAN = SCAN_NETLIST=$(TWO_CLOCK_RESULTS)/6_final.v CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD) \
	GATE_SIMULATION_OPTIONS='$(GATE_SIMULATION_OPTIONS) +regfile_collisions_off'
TWO_CLOCK_LOOP_LATENCY = LOOP_LATENCY_BUILD=$(TWO_CLOCK_CHECKS_BUILD)/loop_latency \
	LOOP_LATENCY_FILES="$(MACRO_MODELS) $(TWO_CLOCK_RTL_FILES) $(TWO_CLOCK_SOURCE)/model/sawfish_tr_model_pkg.sv \
	  $(TWO_CLOCK_SOURCE)/tb/sawfish_tr_tb_pkg.sv $(TWO_CLOCK_SOURCE)/tb/sawfish_tr_tb.sv tb/loop_latency_check.sv" \
	LOOP_LATENCY_OPTIONS="-I$(TWO_CLOCK_SOURCE)/tb -I$(TWO_CLOCK_SOURCE)/model -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TWO_CLOCK_RESET_X = CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD) RESET_X_OPTIONS=-DTAP_READ_FILTER
TWO_CLOCK_LAYOUT_ENV = $(TWO_CLOCK_MACRO_ENV) FLOORPLAN_CONFIG=$(abspath $(TWO_CLOCK_CONFIG)) \
	$(foreach name,PIN_TEST_START PIN_TEST_PITCH PIN_APB_START,$(name)=$(call compact_setting,$(name)))
TWO_CLOCK_CHECK_MAKE = $(TWO_CLOCK_LAYOUT_ENV) $(TWO_CLOCK_MAKE) \
	CELLS_CHECK_ENV="CELLS_CHECK_DEF=$(abspath $(TWO_CLOCK_RESULTS))/6_final.def UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)"

.PHONY: two-clock-checks two-clock-test-checks
two-clock-checks: two-clock-source
	$(TWO_CLOCK_MAKE) equivalence-final
	$(TWO_CLOCK_MAKE) $(TWO_CLOCK_RESET_X) reset-xcheck
	grep 'tap-table valid bits checked in' $(TWO_CLOCK_CHECKS_BUILD)/reset_x.log
	$(TWO_CLOCK_MAKE) $(TWO_CLOCK_SCAN) scan-shift
	! grep '$(TWO_CLOCK_MACRO_MODEL_MESSAGE)' $(TWO_CLOCK_CHECKS_BUILD)/scan_shift.log
	$(TWO_CLOCK_MAKE) $(TWO_CLOCK_LOOP_LATENCY) loop-latency-check
	$(TWO_CLOCK_CHECK_MAKE) check-floorplan check-pins check-clock check-cells
	$(MAKE) --no-print-directory two-clock-macro-inputs two-clock-macro-clocks
	$(MAKE) --no-print-directory hold-count HOLD_COUNT_RESULTS=$(TWO_CLOCK_RESULTS)

# Each check must still reject its bad case on release 3.2: the derivative's cases, with the wrong chain
# lengths taken from this release's own stitch log with chain 0 made 999 long, an east register file facing
# east and one 11 um from the west one, a scan shift with the collision check left on (the model's message
# must stop it), core reset that no longer clears the tap-table valid bits, and the hold count's cases.
two-clock-test-checks: two-clock-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(TWO_CLOCK_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(TWO_CLOCK_RESULTS)/6_final.v > $(TWO_CLOCK_CHECKS_BUILD)/scan_cut.v
	! $(TWO_CLOCK_MAKE) $(TWO_CLOCK_SCAN) SCAN_NETLIST=$(TWO_CLOCK_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(TWO_CLOCK_CHECKS_BUILD)/bad_scan/scan_shift.log
	sed 's/\(scan chain 0: \)[0-9]*/\1999/' $(TWO_CLOCK_LOGS)/3_3_place_gp.log > $(TWO_CLOCK_CHECKS_BUILD)/bad_lengths_stitch.log
	! $(TWO_CLOCK_MAKE) $(TWO_CLOCK_SCAN) SCAN_STITCH_LOG=$(abspath $(TWO_CLOCK_CHECKS_BUILD))/bad_lengths_stitch.log CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)/bad_lengths scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(TWO_CLOCK_CHECKS_BUILD)/bad_lengths/scan_shift.log
	! $(TWO_CLOCK_MAKE) $(TWO_CLOCK_SCAN) GATE_SIMULATION_OPTIONS='$(GATE_SIMULATION_OPTIONS)' CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)/bad_collisions scan-shift > /dev/null 2>&1
	grep -Eq '$(TWO_CLOCK_MACRO_MODEL_MESSAGE) .*: (read|write) of word' $(TWO_CLOCK_CHECKS_BUILD)/bad_collisions/scan_shift.log
	rm -rf $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl && mkdir -p $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl && cp -r $(TWO_CLOCK_SOURCE)/rtl $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_valid_not_cleared.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" RESET_X_OPTIONS=-DTAP_READ_FILTER \
	  CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'tap-table valid bits 1111 under core reset' $(TWO_CLOCK_CHECKS_BUILD)/bad_reset/reset_x.log
	$(TWO_CLOCK_MAKE) $(TWO_CLOCK_LOOP_LATENCY) test-loop-latency-check
	$(TWO_CLOCK_CHECK_MAKE) PINS_CHECK_DEF=$(TWO_CLOCK_RESULTS)/6_final.def test-checks test-floorplan-check
	$(MAKE) --no-print-directory two-clock-test-floorplan-check
	$(MAKE) --no-print-directory test-hold-count HOLD_COUNT_RESULTS=$(TWO_CLOCK_RESULTS)
	@echo "the own checks fail on their bad cases on release 3.2"

# The register files' own floorplan cases, each failing on its fault alone
TWO_CLOCK_FLOORPLAN_CASE = FLOORPLAN_ODB=$(abspath $(TWO_CLOCK_RESULTS))/2_floorplan.odb \
	SYNCHRONIZER_LIST=$(abspath $(TWO_CLOCK_FLOW_BUILD))/synth/synchronizers.txt $(TWO_CLOCK_LAYOUT_ENV)
.PHONY: two-clock-test-floorplan-check
two-clock-test-floorplan-check:
	mkdir -p $(TWO_CLOCK_CHECKS_BUILD)
	! FLOORPLAN_CASE=$(abspath tests/cases/register_file_facing_east.tcl) $(TWO_CLOCK_FLOORPLAN_CASE) \
	  $(call run_layout_script,scripts/check_floorplan.tcl,$(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_facing.log)
	grep 'FAIL: u_capture_buffer_y.u_ram has its pins facing east' $(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_facing.log
	grep 'FAIL: u_capture_buffer_y.u_ram has no hold-buffer band along its pin edge' $(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_facing.log
	grep -q 'check_floorplan: FAIL, 2 faults' $(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_facing.log
	! FLOORPLAN_CASE=$(abspath tests/cases/register_file_channel_narrow.tcl) $(TWO_CLOCK_FLOORPLAN_CASE) \
	  $(call run_layout_script,scripts/check_floorplan.tcl,$(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_channel.log)
	grep 'FAIL: u_capture_buffer_x.u_ram and u_capture_buffer_y.u_ram leave a .* under 12 um' $(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_channel.log
	grep -q 'check_floorplan: FAIL, 1 faults' $(TWO_CLOCK_CHECKS_BUILD)/bad_register_file_channel.log

# PIN ORDER, HAND-OFF VIEWS AND OFFSET TABLE
# The views by the rules and checks of release 1.0, with the register file's LEF and Liberty read where the
# views are written, the pin order held to release 2.0's (two pins swapped must fail), and the paths into
# and out of every tap-table clock pin in both modes
TWO_CLOCK_HANDOFF_DIR := $(TWO_CLOCK_BUILD)/handoff
.PHONY: two-clock-handoff two-clock-offsets
two-clock-handoff: two-clock-source
	$(TWO_CLOCK_MACRO_ENV) $(TWO_CLOCK_MAKE) HANDOFF_DIR=$(TWO_CLOCK_HANDOFF_DIR) VIEWS_SCRATCH=$(TWO_CLOCK_BUILD)/views_scratch handoff test-handoff-check
	grep -q 'fakeregfile_128x64' $(TWO_CLOCK_HANDOFF_DIR)/$(DESIGN).v
	$(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEWS_SCRATCH=$(GRADE_BUILD)/views_scratch $(GRADE_HANDOFF_DIR)/$(DESIGN).pins
	$(MAKE) --no-print-directory compact-pin-order PIN_ORDER_FILE=$(TWO_CLOCK_HANDOFF_DIR)/$(DESIGN).pins COMPACT_CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)
	sed -e 's/^chn_xq\[0\] /chn_xq[@] /' -e 's/^chn_xq\[1\] /chn_xq[0] /' -e 's/^chn_xq\[@\] /chn_xq[1] /' \
	  $(TWO_CLOCK_HANDOFF_DIR)/$(DESIGN).pins > $(TWO_CLOCK_CHECKS_BUILD)/pins_swapped.pins
	! $(MAKE) --no-print-directory compact-pin-order PIN_ORDER_FILE=$(TWO_CLOCK_CHECKS_BUILD)/pins_swapped.pins COMPACT_CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD) \
	  > $(TWO_CLOCK_CHECKS_BUILD)/bad_pin_order.log 2>&1
	grep -q 'differ' $(TWO_CLOCK_CHECKS_BUILD)/bad_pin_order.log

two-clock-offsets:
	$(TWO_CLOCK_MACRO_ENV) $(MAKE) --no-print-directory grade-offsets OFFSETS_RESULTS=$(TWO_CLOCK_RESULTS) OFFSETS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)

# CONTINUOUS INTEGRATION
# Release 3.2's flow through global placement with its spares and stitch, the floorplan check, the placed
# netlist proved equal to the RTL, the early sign-off on the placed DEF, the pin check with its bad cases, the crossing tests with their bad patches,
# release 3.1's extra bench on this release, and the reset check's valid bits with their bad case.
TWO_CLOCK_CI_BENCH ?= two-clock-bench test-two-clock-bench two-clock-gated-bench
.PHONY: two-clock-ci
two-clock-ci: two-clock-synth $(TWO_CLOCK_REGISTER_FILE_LEF) $(CELL_MODEL_DIR)/.done
	$(TWO_CLOCK_LAYOUT_ENV) $(TWO_CLOCK_MAKE) -j1 ci-flow
	$(TWO_CLOCK_MAKE) -j1 equivalence-placed
	$(TWO_CLOCK_MACRO_ENV) $(TWO_CLOCK_MAKE) -j1 CI_DIR=$(CI_DIR)/two_clock early
	$(TWO_CLOCK_CHECK_MAKE) PINS_CHECK_DEF=$(TWO_CLOCK_RESULTS)/3_3_place_gp.def check-pins test-pins-check
	$(if $(TWO_CLOCK_CI_BENCH),$(MAKE) --no-print-directory $(TWO_CLOCK_CI_BENCH))
	$(TWO_CLOCK_MAKE) $(TWO_CLOCK_RESET_X) reset-xcheck
	rm -rf $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl && mkdir -p $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl && cp -r $(TWO_CLOCK_SOURCE)/rtl $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_valid_not_cleared.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(TWO_CLOCK_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" RESET_X_OPTIONS=-DTAP_READ_FILTER \
	  CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'tap-table valid bits 1111 under core reset' $(TWO_CLOCK_CHECKS_BUILD)/bad_reset/reset_x.log

# PICTURE
# At the scale of release 3.1's picture, on the same die
.PHONY: two-clock-picture
two-clock-picture:
	$(TWO_CLOCK_MACRO_ENV) $(TWO_CLOCK_MAKE) picture PICTURE_OUT=$(TWO_CLOCK_CHECKS_BUILD)/layout_two_clock_600.png
	convert $(TWO_CLOCK_CHECKS_BUILD)/layout_two_clock_600.png -resize 545x545 -colors 64 doc/layout_two_clock.png
	ls -l doc/layout_two_clock.png

# ROUTING DEMAND AND APB-TO-CORE CROSSING
# Demand per layer and gcell of the final global route, and the worst setup at SS and hold at FF into every
# core_read_data flop on the extracted layout
.PHONY: two-clock-congestion two-clock-crossing
two-clock-congestion:
	$(MAKE) --no-print-directory gated-congestion CONGESTION_RESULTS=$(TWO_CLOCK_RESULTS) CONGESTION_LOGS=$(TWO_CLOCK_LOGS) \
	  CONGESTION_OUT=$(TWO_CLOCK_BUILD)/congestion MACRO_LEFS='$(foreach macro,$(TWO_CLOCK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)'

two-clock-crossing:
	$(TWO_CLOCK_MACRO_ENV) $(MAKE) --no-print-directory compact-crossing COMPACT_RESULTS=$(TWO_CLOCK_RESULTS) COMPACT_CHECKS_BUILD=$(TWO_CLOCK_CHECKS_BUILD)

# FROZEN SLOT
# The sign-off holds release 3.2 to release 3.1's outline, pins and pin order. Its frozen check reads the
# start DEF with this release's views, which hold no 128x64 SRAM, so it is given release 3.1's routed DEF
# with the two capture buffers' master renamed to the register file and without its wiring: the die, rows,
# tracks, pins and placed cells are those of release 3.1.
TWO_CLOCK_FROZEN_START := $(TWO_CLOCK_BUILD)/frozen/gated_slot.def
.PHONY: two-clock-frozen-start
two-clock-frozen-start: $(TWO_CLOCK_FROZEN_START)

$(TWO_CLOCK_FROZEN_START): $(GATED_RESULTS)/6_final.def
	mkdir -p $(@D)
	awk '/^(SPECIALNETS|NETS) / { skip = 1 } !skip { print } /^END (SPECIALNETS|NETS)$$/ { skip = 0 }' $< \
	  | sed 's/^\( *- u_capture_buffer_[xy]\.u_ram \)fakeram7_128x64 /\1fakeregfile_128x64 /' > $@
	test "$$(grep -c ' fakeregfile_128x64 ' $@)" = 2
	sed -n '/^DIEAREA/p; /^ROW /p; /^PINS /,/^END PINS/p' $< > $@.kept
	sed -n '/^DIEAREA/p; /^ROW /p; /^PINS /,/^END PINS/p' $@ | cmp - $@.kept
