# RELEASE 3.0: THE COMPACT DERIVATIVE
# The release 2.1 source (both patches), synthesized with the grade's settings for the release 2.1 ECO's
# reference, laid out again from that netlist on the compact outline with the derivative's own settings.
COMPACT_BUILD := build/compact
COMPACT_CONFIG := compact/config.mk
COMPACT_SIGNOFF_CONFIG := signoff/$(DESIGN)_1200_compact.toml
COMPACT_RESULTS := $(COMPACT_BUILD)/results/asap7/$(DESIGN)/base
COMPACT_LOGS := $(COMPACT_BUILD)/logs/asap7/$(DESIGN)/base
COMPACT_MAKE = $(INSERT_MAKE) BUILD=$(COMPACT_BUILD) SYNTH_DIR=$(INSERT_FLOW_BUILD)/synth FLOW_CONFIG=$(COMPACT_CONFIG) \
	SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG)

.PHONY: compact-synth compact-floorplan compact-place compact-layout

compact-synth: insert-synth

compact-floorplan: compact-synth
	$(COMPACT_MAKE) floorplan

compact-place: compact-synth
	$(COMPACT_MAKE) place

compact-layout: compact-synth
	$(COMPACT_MAKE) finish
	$(COMPACT_CHECK_MAKE) check-floorplan check-pins check-clock check-cells

# TRIALS
# Placement on the compact outline without spares, then a global route of the placed database with the
# flow's layer reserve, read with its congestion map and the worst paths at SS before anything else is built.
# COMPACT_TRIAL_SETTINGS passes an attempt's settings to the flow.
COMPACT_TRIAL_BUILD ?= build/compact_trial
COMPACT_TRIAL_SETTINGS ?=
COMPACT_TRIAL_RESULTS = $(COMPACT_TRIAL_BUILD)/results/asap7/$(DESIGN)/base
COMPACT_TRIAL_ROUTE = $(COMPACT_TRIAL_BUILD)/grt
MACRO_LEFS = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
# The congestion map reads every master's class, and takes each block master as a macro.
CELL_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef))
.PHONY: compact-trial compact-trial-route
compact-trial: compact-synth
	$(COMPACT_MAKE) BUILD=$(COMPACT_TRIAL_BUILD) COMPACT_SPARES=0 $(COMPACT_TRIAL_SETTINGS) place
	$(MAKE) --no-print-directory compact-trial-route

compact-trial-route:
	mkdir -p $(COMPACT_TRIAL_ROUTE)
	TRIAL_ODB=$(abspath $(COMPACT_TRIAL_RESULTS))/3_5_place_dp.odb TRIAL_OUT=$(abspath $(COMPACT_TRIAL_ROUTE)) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call run_layout_script,scripts/route_trial.tcl,$(COMPACT_TRIAL_ROUTE)/route_trial.log) || { tail -n 20 $(COMPACT_TRIAL_ROUTE)/route_trial.log; exit 1; }
	sed -n '/GRT-0096/,/^Total/p' $(COMPACT_TRIAL_ROUTE)/route_trial.log | tail -n 12
	TRIAL_ODB=$(abspath $(COMPACT_TRIAL_ROUTE))/trial_grt.odb TRIAL_SDC=$(abspath $(COMPACT_TRIAL_RESULTS))/3_place.sdc TRIAL_PARASITICS=global_routing \
	  $(call run_layout_script,scripts/report_trial.tcl,$(COMPACT_TRIAL_ROUTE)/report_trial.log) || { tail -n 20 $(COMPACT_TRIAL_ROUTE)/report_trial.log; exit 1; }
	python3 scripts/congestion_map.py --def $(COMPACT_TRIAL_ROUTE)/trial_grt.def --guides $(COMPACT_TRIAL_ROUTE)/trial.guide \
	  --log $(COMPACT_TRIAL_ROUTE)/route_trial.log --report $(COMPACT_TRIAL_ROUTE)/congestion.rpt $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --image $(COMPACT_TRIAL_ROUTE)/congestion.ppm \
	  > $(COMPACT_TRIAL_ROUTE)/congestion_map.txt
	cat $(COMPACT_TRIAL_ROUTE)/congestion_map.txt

# CHECKS
# The project's own checks on the derivative and the RTL with both patches: equivalence of the final netlist,
# the four-state reset check, scan shift with the stitch's chain lengths, the loop latency, the floorplan
# against the derivative's settings, the pins against the plan on the compact die, the clock and the cells.
# The cell check holds utilization to 70%, the figure at which the derivative's global route was seen clean.
compact_setting = $(shell sed -n 's/^export $(1) = //p' $(COMPACT_CONFIG))
COMPACT_CHECKS_BUILD := $(COMPACT_BUILD)/own_checks
COMPACT_UTILIZATION_LIMIT := 70
COMPACT_SCAN = SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)
COMPACT_LOOP_LATENCY = $(subst $(INSERT_CHECKS_BUILD)/loop_latency,$(COMPACT_CHECKS_BUILD)/loop_latency,$(INSERT_LOOP_LATENCY))
COMPACT_LAYOUT_ENV = FLOORPLAN_CONFIG=$(abspath $(COMPACT_CONFIG)) \
	$(foreach name,PIN_TEST_START PIN_TEST_PITCH PIN_APB_START,$(name)=$(call compact_setting,$(name)))
COMPACT_CHECK_MAKE = $(COMPACT_LAYOUT_ENV) $(COMPACT_MAKE) CELLS_CHECK_ENV="CELLS_CHECK_DEF=$(abspath $(COMPACT_RESULTS))/6_final.def UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)"

.PHONY: compact-checks compact-test-checks compact-pin-order compact-check-clock
compact-checks: insert-source
	$(COMPACT_MAKE) equivalence-final
	$(COMPACT_MAKE) CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) reset-xcheck
	$(COMPACT_MAKE) $(COMPACT_SCAN) scan-shift
	$(COMPACT_MAKE) $(COMPACT_LOOP_LATENCY) loop-latency-check
	$(COMPACT_CHECK_MAKE) check-floorplan check-pins check-clock check-cells

compact-check-clock:
	$(COMPACT_MAKE) check-clock

# Each check must still reject its bad case on the derivative: a cut chain and the grade's chain lengths,
# a register without its reset, an allowed loop latency one cycle short, the floorplan cases (a table facing
# west, the banks too near the YI table), a late tap-table clock, the cell cases (all SLVT, hold buffers
# renamed and upsized), the pin cases (a moved pin, a pin under a macro) and a pin order with two pins
# swapped.
compact-test-checks: insert-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(COMPACT_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(COMPACT_RESULTS)/6_final.v > $(COMPACT_CHECKS_BUILD)/scan_cut.v
	! $(COMPACT_MAKE) $(COMPACT_SCAN) SCAN_NETLIST=$(COMPACT_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(COMPACT_CHECKS_BUILD)/bad_scan/scan_shift.log
	! $(COMPACT_MAKE) $(COMPACT_SCAN) SCAN_STITCH_LOG=$(GRADE_LOGS)/3_3_place_gp.log CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/bad_lengths scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(COMPACT_CHECKS_BUILD)/bad_lengths/scan_shift.log
	rm -rf $(COMPACT_CHECKS_BUILD)/bad_rtl && mkdir -p $(COMPACT_CHECKS_BUILD)/bad_rtl && cp -r $(INSERT_SOURCE)/rtl $(COMPACT_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(COMPACT_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_lost_insert_irq_reset.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(COMPACT_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'RESET X CHECK FAIL' $(COMPACT_CHECKS_BUILD)/bad_reset/reset_x.log
	$(COMPACT_MAKE) $(COMPACT_LOOP_LATENCY) test-loop-latency-check
	$(COMPACT_CHECK_MAKE) PINS_CHECK_DEF=$(COMPACT_RESULTS)/6_final.def test-checks test-floorplan-check
	@echo "the own checks fail on their bad cases on the derivative"

# PIN ORDER
# Every pin stands on release 2.0's edge and in its order along that edge, from the hand-off pin files.
COMPACT_HANDOFF_DIR := $(COMPACT_BUILD)/handoff
PIN_ORDER_REFERENCE ?= $(GRADE_HANDOFF_DIR)/$(DESIGN).pins
PIN_ORDER_FILE ?= $(COMPACT_HANDOFF_DIR)/$(DESIGN).pins
pin_order = awk 'NR > 1 { print $$2, ($$2 == "south" ? $$4 : $$5), $$1 }' $(1) | sort -k1,1 -k2,2n | awk '{ print $$1, $$3 }'
compact-pin-order:
	mkdir -p $(COMPACT_CHECKS_BUILD)
	$(call pin_order,$(PIN_ORDER_REFERENCE)) > $(COMPACT_CHECKS_BUILD)/pin_order_reference.txt
	$(call pin_order,$(PIN_ORDER_FILE)) > $(COMPACT_CHECKS_BUILD)/pin_order_layout.txt
	test "$$(wc -l < $(COMPACT_CHECKS_BUILD)/pin_order_reference.txt)" = 350
	diff -q $(COMPACT_CHECKS_BUILD)/pin_order_reference.txt $(COMPACT_CHECKS_BUILD)/pin_order_layout.txt
	@echo "compact-pin-order: the 350 pins of $(PIN_ORDER_FILE) keep the edges and order of $(PIN_ORDER_REFERENCE)"

# HAND-OFF VIEWS
# The derivative's views by the rules and checks of release 1.0, its pin order held to release 2.0's, which
# must fail with two pins swapped, and its offset table
.PHONY: compact-handoff compact-offsets
compact-handoff: insert-source
	$(COMPACT_MAKE) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) VIEWS_SCRATCH=$(COMPACT_BUILD)/views_scratch handoff test-handoff-check
	$(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEWS_SCRATCH=$(GRADE_BUILD)/views_scratch $(GRADE_HANDOFF_DIR)/$(DESIGN).pins
	$(MAKE) --no-print-directory compact-pin-order
	sed -e 's/^chn_xq\[0\] /chn_xq[@] /' -e 's/^chn_xq\[1\] /chn_xq[0] /' -e 's/^chn_xq\[@\] /chn_xq[1] /' \
	  $(COMPACT_HANDOFF_DIR)/$(DESIGN).pins > $(COMPACT_CHECKS_BUILD)/pins_swapped.pins
	! $(MAKE) --no-print-directory compact-pin-order PIN_ORDER_FILE=$(COMPACT_CHECKS_BUILD)/pins_swapped.pins > $(COMPACT_CHECKS_BUILD)/bad_pin_order.log 2>&1
	grep -q 'differ' $(COMPACT_CHECKS_BUILD)/bad_pin_order.log

compact-offsets:
	$(MAKE) --no-print-directory grade-offsets OFFSETS_RESULTS=$(COMPACT_RESULTS) OFFSETS_BUILD=$(COMPACT_CHECKS_BUILD)

# CONTINUOUS INTEGRATION
# The derivative's flow through global placement with its spares and stitch, the floorplan check against its
# own settings, the placed netlist proved equal to the RTL with both patches, the early sign-off, which also holds the derivative's limits to their lock and writes the
# placed DEF, and the pin check with its bad cases on that DEF.
.PHONY: compact-ci
compact-ci: compact-synth
	$(COMPACT_LAYOUT_ENV) $(COMPACT_MAKE) -j1 ci-flow
	$(COMPACT_MAKE) -j1 equivalence-placed
	$(COMPACT_MAKE) -j1 CI_DIR=$(CI_DIR)/compact early
	$(COMPACT_CHECK_MAKE) PINS_CHECK_DEF=$(COMPACT_RESULTS)/3_3_place_gp.def check-pins test-pins-check

# PICTURE
# At the scale of release 2.1's picture (600 pixels for its 141.48 um die), so that the two compare
.PHONY: compact-picture
compact-picture:
	$(COMPACT_MAKE) picture PICTURE_OUT=$(COMPACT_CHECKS_BUILD)/layout_compact_600.png
	convert $(COMPACT_CHECKS_BUILD)/layout_compact_600.png -resize 545x545 -colors 64 doc/layout_compact.png
	ls -l doc/layout_compact.png

# APB-TO-CORE CROSSING
# Worst setup at SS and hold at FF into every core_read_data flop, which the crossing's one-period bound
# ends at, on the extracted layout
COMPACT_CROSSING_PINS = $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,u_register_file.core_read_data\[$(bit)\]$$_DFFE_PP_/D)
.PHONY: compact-crossing
compact-crossing:
	mkdir -p $(COMPACT_CHECKS_BUILD)
	for corner in ss ff; do \
	  log=$(COMPACT_CHECKS_BUILD)/crossing_$${corner}.log; \
	  ENDPOINTS_DEF=$(abspath $(COMPACT_RESULTS))/6_final.def ENDPOINTS_SPEF=$(abspath $(COMPACT_RESULTS))/6_final.spef ENDPOINTS_CORNER=$$corner \
	    ENDPOINTS_SDC="$(abspath $(PERIOD_SDC) constraints/$(DESIGN).func.sdc)" ENDPOINTS_PINS='$(COMPACT_CROSSING_PINS)' \
	    $(call run_layout_script,scripts/report_endpoints.tcl,$$log) || { tail -n 5 $$log; exit 1; }; \
	  grep '^endpoint ' $$log | sort -k4 -g | head -n 3; \
	done
