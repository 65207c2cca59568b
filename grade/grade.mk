# RELEASE 2.0: THE 1,200 MHZ GRADE
# The release 1.1 source (the frozen RTL with the capture patch applied) synthesized and laid out again at
# 833 ps, on the release 1.0 floorplan and pin plan, with the grade's own settings.
GRADE_BUILD := build/grade_1200
GRADE_NETLIST := $(GRADE_BUILD)/synth/$(DESIGN).v
GRADE_SDC := constraints/$(DESIGN)_1200.flow.sdc
# The clock period that the grade's timing scripts read ahead of the functional constraints
PERIOD_SDC ?= constraints/$(DESIGN)_1200.sdc
GRADE_CONFIG := grade/config.mk
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1200.toml
GRADE_RESULTS := $(GRADE_BUILD)/results/asap7/$(DESIGN)/base
GRADE_LOGS := $(GRADE_BUILD)/logs/asap7/$(DESIGN)/base
GRADE_MAKE = $(GRADE_SYNTH_ENV) $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) NETLIST=$(GRADE_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	FLOW_SDC=$(GRADE_SDC) FLOW_CONFIG=$(GRADE_CONFIG) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SDC_SETTINGS=constraints/$(DESIGN)_1200.sdc

# The synthesis setting of the grade's configuration goes to the synthesis script.
GRADE_SYNTH_ENV = SYNTH_HIGH_EFFORT=$(shell sed -n 's/^export SYNTH_HIGH_EFFORT = //p' $(GRADE_CONFIG))
$(GRADE_NETLIST): constraints/$(DESIGN)_1200.sdc constraints/$(DESIGN).flow.sdc

.PHONY: grade-synth grade-place grade-cts grade-layout

grade-synth: eco-source
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-cts: grade-synth
	$(GRADE_MAKE) cts

grade-layout: grade-synth
	$(GRADE_MAKE) layout

# GRADE CHECKS
# The project's own checks on the grade's layout and the release 1.1 source: equivalence of the final
# netlist, scan shift with the chain lengths of the grade's stitch, the four-state reset check and the loop
# latency, the pin plan, the pins against release 1.1's, the clock and the cells.
GRADE_CHECKS_BUILD := $(GRADE_BUILD)/own_checks
GRADE_SCAN = SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v SCAN_STITCH_LOG=$(GRADE_LOGS)/3_3_place_gp.log CHECKS_BUILD=$(GRADE_CHECKS_BUILD)
GRADE_LOOP_LATENCY = $(subst $(ECO_BUILD)/checks/loop_latency,$(GRADE_CHECKS_BUILD)/loop_latency,$(ECO_LOOP_LATENCY))
RELEASE_11_DEF := $(ECO_FLOW_RESULTS)/6_final.def
pins_section = sed -n '/^PINS /,/^END PINS/p' $(1)

.PHONY: grade-checks grade-test-checks grade-pins-equal

grade-checks: eco-source
	$(GRADE_MAKE) equivalence-final
	$(GRADE_MAKE) CHECKS_BUILD=$(GRADE_CHECKS_BUILD) reset-xcheck
	$(GRADE_MAKE) $(GRADE_SCAN) scan-shift
	$(GRADE_MAKE) $(GRADE_LOOP_LATENCY) loop-latency-check
	$(GRADE_MAKE) check-pins check-cells check-clock
	$(MAKE) --no-print-directory grade-pins-equal

# Pin names, layers, shapes and places of the final DEF equal those of the reference (release 1.1's), line
# for line.
PINS_EQUAL_DEF ?= $(GRADE_RESULTS)/6_final.def
PINS_REFERENCE_DEF ?= $(RELEASE_11_DEF)
PINS_EQUAL_BUILD ?= $(GRADE_CHECKS_BUILD)
grade-pins-equal:
	mkdir -p $(PINS_EQUAL_BUILD)
	$(call pins_section,$(PINS_REFERENCE_DEF)) > $(PINS_EQUAL_BUILD)/pins_reference.txt
	$(call pins_section,$(PINS_EQUAL_DEF)) > $(PINS_EQUAL_BUILD)/pins_layout.txt
	test "$$(grep -c '^ *- .*USE SIGNAL' $(PINS_EQUAL_BUILD)/pins_reference.txt)" = 350
	diff -q $(PINS_EQUAL_BUILD)/pins_reference.txt $(PINS_EQUAL_BUILD)/pins_layout.txt
	@echo "grade-pins-equal: the 350 pins of $(PINS_EQUAL_DEF) equal those of $(PINS_REFERENCE_DEF)"

# Each check must still reject its bad case on the grade's layout: a cut chain, a register without its
# reset, an allowed loop latency one cycle short, an XQ tap table facing west, reference banks 11 um from
# the YI table, a tap-table clock behind six extra buffers, a layout turned to SLVT, hold buffers renamed and
# upsized, a pin under the west capture buffer, and a pin moved by a track against the plan and against
# release 1.1.
grade-test-checks: eco-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(GRADE_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(GRADE_RESULTS)/6_final.v > $(GRADE_CHECKS_BUILD)/scan_cut.v
	! $(GRADE_MAKE) $(GRADE_SCAN) SCAN_NETLIST=$(GRADE_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(GRADE_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(GRADE_CHECKS_BUILD)/bad_scan/scan_shift.log
	rm -rf $(GRADE_CHECKS_BUILD)/bad_rtl && mkdir -p $(GRADE_CHECKS_BUILD)/bad_rtl && cp -r $(ECO_SOURCE)/rtl $(GRADE_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(GRADE_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_lost_irq_reset.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(GRADE_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" CHECKS_BUILD=$(GRADE_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'RESET X CHECK FAIL' $(GRADE_CHECKS_BUILD)/bad_reset/reset_x.log
	$(GRADE_MAKE) $(GRADE_LOOP_LATENCY) test-loop-latency-check
	$(GRADE_MAKE) test-checks
	sed -f tests/cases/pin_moved_def.sed $(GRADE_RESULTS)/6_final.def > $(GRADE_CHECKS_BUILD)/pin_moved.def
	! $(MAKE) --no-print-directory grade-pins-equal PINS_EQUAL_DEF=$(GRADE_CHECKS_BUILD)/pin_moved.def > $(GRADE_CHECKS_BUILD)/bad_pins_equal.log 2>&1
	grep -q 'differ' $(GRADE_CHECKS_BUILD)/bad_pins_equal.log
	@echo "the own checks fail on their bad cases on the grade's layout"

# HAND-OFF VIEWS
# The grade's views come from its final layout by the same rules and checks as release 1.0's, and its
# abstract must equal release 1.1's.
GRADE_HANDOFF_DIR := $(GRADE_BUILD)/handoff
.PHONY: grade-handoff
grade-handoff: eco-source
	$(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEWS_SCRATCH=$(GRADE_BUILD)/views_scratch handoff test-handoff-check
	cmp $(ECO_BUILD)/handoff/$(DESIGN).lef $(GRADE_HANDOFF_DIR)/$(DESIGN).lef
	cmp $(ECO_BUILD)/handoff/$(DESIGN).pins $(GRADE_HANDOFF_DIR)/$(DESIGN).pins
	@echo "grade-handoff: abstract and pin order equal release 1.1's"

# OFFSET PATHS
# Setup and hold into and out of every offset clock pin, at SS and FF in both modes, for the offset table
OFFSETS_RESULTS ?= $(GRADE_RESULTS)
OFFSETS_BUILD ?= $(GRADE_CHECKS_BUILD)
GRADE_OFFSETS = $(OFFSETS_BUILD)/offsets.txt
.PHONY: grade-offsets
grade-offsets:
	mkdir -p $(OFFSETS_BUILD)
	printf '%-24s %-6s %-6s %12s %12s %12s %12s\n' "offset pin" mode corner "setup in" "setup out" "hold in" "hold out" > $(GRADE_OFFSETS)
	for mode in func shift; do for corner in ss ff; do \
	  sdc="$(abspath $(PERIOD_SDC) constraints/$(DESIGN).func.sdc)"; \
	  test $$mode = shift && sdc=$(abspath constraints/$(DESIGN).shift.sdc); \
	  log=$(OFFSETS_BUILD)/offsets_$${mode}_$${corner}.log; \
	  OFFSETS_DEF=$(abspath $(OFFSETS_RESULTS))/6_final.def OFFSETS_SPEF=$(abspath $(OFFSETS_RESULTS))/6_final.spef \
	    OFFSETS_SDC="$$sdc" OFFSETS_CORNER=$$corner OFFSETS_MODE=$$mode OFFSETS_PINS='u_tap_table_*.u_ram/clk' \
	    $(call run_layout_script,scripts/report_offsets.tcl,$$log) || { tail -n 5 $$log; exit 1; }; \
	  grep '^u_tap_table' $$log >> $(GRADE_OFFSETS) || exit 1; \
	done; done
	cat $(GRADE_OFFSETS)

# CONTINUOUS INTEGRATION
# The grade's flow through global placement with its checks, the placed netlist proved equal to the patched
# RTL, and the early sign-off on the placed DEF, which also holds the grade's limits to their lock. The
# function checks of the patched source are those of release 1.1.
.PHONY: grade-ci
grade-ci: grade-synth
	$(GRADE_MAKE) -j1 ci-flow equivalence-placed
	$(GRADE_MAKE) -j1 CI_DIR=$(CI_DIR)/grade early

# PICTURE
.PHONY: grade-picture
grade-picture:
	$(GRADE_MAKE) picture PICTURE_OUT=doc/layout_1200.png
