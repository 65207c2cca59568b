# RELEASE 2.1 BASE: SPARE CELLS IN THE GRADE
# Spare groups are placed and connected on the routed grade database, and the flow's final step writes
# the DEF, netlist and parasitics and merges the GDS from the result.
SPARE_BUILD := build/spare_1200
SPARE_CONFIG := spare/config.mk
SPARE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1200_spare.toml
SPARE_RESULTS := $(SPARE_BUILD)/results/asap7/$(DESIGN)/base
SPARE_LOGS := $(SPARE_BUILD)/logs/asap7/$(DESIGN)/base
SPARE_LOG := $(SPARE_LOGS)/spare.log
SPARE_MAKE = $(GRADE_MAKE) BUILD=$(SPARE_BUILD)
spare_setting = $(shell sed -n 's/^export $(1) = //p' $(SPARE_CONFIG))

.PHONY: spare-layout spare-finish

spare-layout: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_1_fill.odb: $(GRADE_RESULTS)/6_final.odb spare/spare_cells.tcl $(SPARE_CONFIG)
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	SPARE_START_ODB=$(abspath $(GRADE_RESULTS))/6_final.odb SPARE_START_SPEF=$(abspath $(GRADE_RESULTS))/6_final.spef \
	  SPARE_RESULTS=$(abspath $(SPARE_RESULTS)) SPARE_SDC=$(abspath $(GRADE_SDC)) FLOW_DIR=$(abspath flow) \
	  $(foreach name,SPARE_PITCH SPARE_DENSE_PITCH SPARE_MACRO_KEEP_OUT SPARE_LEAF_TOLERANCE SPARE_LEAF_FLOPS SPARE_LEAF_REACH SPARE_HOLD_MARGIN,$(name)=$(call spare_setting,$(name))) \
	  SPARE_DENSE_UNITS='$(call spare_setting,SPARE_DENSE_UNITS)' MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call run_layout_script,spare/spare_cells.tcl,$(SPARE_LOG)) || { grep -E 'ERROR|Error' $(SPARE_LOG); exit 1; }
	grep -E 'UKN-00(06|08|10|15|17|18|19|23)|^(release|spare|scan) .* setup' $(SPARE_LOG)

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_MAKE) eco-finish

# CHECKS OF A LAYOUT STAGE
# The clock check and the bad cases of the cell and clock checks on a final layout that has no tree
# stage of its own, as after the spare stage and the ECO
.PHONY: stage-check-clock stage-test-layout-checks
STAGE_CLOCK_CHECK = CLOCK_CHECK_DEF=$(abspath $(FLOW_RESULTS))/6_final.def CLOCK_CHECK_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef $(CLOCK_CHECK_ENV)

stage-check-clock:
	mkdir -p $(CHECK_DIR)
	$(STAGE_CLOCK_CHECK) $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/check_clock_final.log) \
	  || { grep FAIL $(CHECK_DIR)/check_clock_final.log; exit 1; }
	grep -A 20 '^corner' $(CHECK_DIR)/check_clock_final.log

stage-test-layout-checks:
	mkdir -p $(CHECK_DIR)
	! CELLS_CASE=$(abspath tests/cases/cells_all_slvt.tcl) $(CELLS_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_cells.tcl,$(CHECK_DIR)/bad_cells_case.log)
	grep 'FAIL: SLVT cells' $(CHECK_DIR)/bad_cells_case.log
	! CELLS_CASE=$(abspath tests/cases/hold_buffers_renamed.tcl) $(CELLS_CHECK_ENV) UTILIZATION_LIMIT=100 \
	  $(call run_layout_script,scripts/check_cells.tcl,$(CHECK_DIR)/bad_hold_case.log)
	grep 'FAIL: hold buffers take' $(CHECK_DIR)/bad_hold_case.log
	grep -q 'check_cells: 1 failures' $(CHECK_DIR)/bad_hold_case.log
	! CLOCK_CASE=$(abspath tests/cases/clock_late_table.tcl) $(STAGE_CLOCK_CHECK) \
	  $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/bad_clock_case.log)
	grep '$(CLOCK_BAD_CASE_FAIL)' $(CHECK_DIR)/bad_clock_case.log

# SPARE CHECKS
# The spare netlist proved equal to the patched RTL that the grade implements, scan shift through every
# chain with the spare flops in, the pin plan and the pins against the grade's, the clock with the spare
# flops on their leaves, and the cells. The RTL checks are the grade's, since the source is the same.
SPARE_CHECKS_BUILD := $(SPARE_BUILD)/own_checks
SPARE_SCAN = SCAN_NETLIST=$(SPARE_RESULTS)/6_final.v SCAN_STITCH_LOG=$(SPARE_LOG) CHECKS_BUILD=$(SPARE_CHECKS_BUILD)
SPARE_PINS_EQUAL = PINS_REFERENCE_DEF=$(GRADE_RESULTS)/6_final.def PINS_EQUAL_BUILD=$(SPARE_CHECKS_BUILD)

.PHONY: spare-checks spare-test-checks

spare-checks: eco-source
	$(SPARE_MAKE) SYNTH_DIR=$(GRADE_BUILD)/synth equivalence-final
	$(SPARE_MAKE) $(SPARE_SCAN) scan-shift
	$(SPARE_MAKE) check-pins check-cells stage-check-clock
	$(MAKE) --no-print-directory grade-pins-equal PINS_EQUAL_DEF=$(SPARE_RESULTS)/6_final.def $(SPARE_PINS_EQUAL)

# Each check must still reject its bad case on the spare layout: a cut chain, the grade's chain lengths
# (which lack the spare flops), a pin moved by a track against the grade, a pin under the west capture
# buffer, a layout turned to SLVT, hold buffers renamed and upsized and a late tap-table clock.
spare-test-checks: eco-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(SPARE_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(SPARE_RESULTS)/6_final.v > $(SPARE_CHECKS_BUILD)/scan_cut.v
	! $(SPARE_MAKE) $(SPARE_SCAN) SCAN_NETLIST=$(SPARE_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(SPARE_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(SPARE_CHECKS_BUILD)/bad_scan/scan_shift.log
	! $(SPARE_MAKE) $(SPARE_SCAN) SCAN_STITCH_LOG=$(GRADE_LOGS)/3_3_place_gp.log CHECKS_BUILD=$(SPARE_CHECKS_BUILD)/old_lengths scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(SPARE_CHECKS_BUILD)/old_lengths/scan_shift.log
	$(SPARE_MAKE) test-pins-check stage-test-layout-checks
	sed -f tests/cases/pin_moved_def.sed $(SPARE_RESULTS)/6_final.def > $(SPARE_CHECKS_BUILD)/pin_moved.def
	! $(MAKE) --no-print-directory grade-pins-equal PINS_EQUAL_DEF=$(SPARE_CHECKS_BUILD)/pin_moved.def $(SPARE_PINS_EQUAL) \
	  > $(SPARE_CHECKS_BUILD)/bad_pins_equal.log 2>&1
	grep -q 'differ' $(SPARE_CHECKS_BUILD)/bad_pins_equal.log
	@echo "the own checks fail on their bad cases on the spare layout"

# PICTURE
# The spare database with every spare gate in one highlight colour and every spare flop in another
.PHONY: spare-picture
spare-picture:
	mkdir -p $(SPARE_CHECKS_BUILD)
	awk 'NR > 1 {print $$2}' $(SPARE_RESULTS)/spare_cells.txt > $(SPARE_CHECKS_BUILD)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(SPARE_RESULTS))/6_final.def \
	  PICTURE_ECO_CELLS=$(abspath $(SPARE_CHECKS_BUILD))/picture_cells.txt \
	  PICTURE_PNG=$(abspath $(SPARE_CHECKS_BUILD))/layout_spare_full.png PICTURE_RESOLUTION=0.14 \
	  openroad -exit -no_init scripts/eco_picture.tcl > $(SPARE_CHECKS_BUILD)/picture.log 2>&1 || { tail -n 20 $(SPARE_CHECKS_BUILD)/picture.log; exit 1; }
	convert $(SPARE_CHECKS_BUILD)/layout_spare_full.png -resize 600x600 -colors 64 doc/layout_1200_spare.png
	ls -l doc/layout_1200_spare.png
