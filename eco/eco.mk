# RELEASE 1.1 ECO
# The patch applies to a copy of the frozen RTL, model and bench, which is synthesized by the same script
# as release 1.0.
ECO_PATCH := eco/capture_training.patch
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH_BUILD := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_SYNTH_BUILD)/synth/$(DESIGN).v
# The release 1.0 layout that the ECO starts from, whatever BUILD a recursive call names
ECO_START_RESULTS := build/flow/results/asap7/$(DESIGN)/base
ECO_START_LOGS := build/flow/logs/asap7/$(DESIGN)/base

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/.applied

$(ECO_SOURCE)/.applied: $(ECO_PATCH) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	$(call apply_patch,$(ECO_SOURCE),$(ECO_PATCH))
	touch $@

eco-synth: $(ECO_SOURCE)/.applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO_SYNTH_BUILD) RTL_FILES="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))"

# ECO LAYOUT
# The ECO script runs on the routed release 1.0 database and leaves the filled database of the ECO, from
# which the flow's final step writes the DEF, netlist and parasitics and merges the GDS as for release 1.0.
ECO_FLOW_RESULTS := $(ECO_SYNTH_BUILD)/results/asap7/$(DESIGN)/base
ECO_FLOW_LOGS := $(ECO_SYNTH_BUILD)/logs/asap7/$(DESIGN)/base
ECO_LOG := $(ECO_FLOW_LOGS)/eco.log
# Hold margin of the ECO's repair, in ps: half the flow's, since every release 1.0 path is held as it is
ECO_HOLD_MARGIN := 5

.PHONY: eco-layout

eco-layout: $(ECO_FLOW_RESULTS)/6_final.gds

$(ECO_FLOW_RESULTS)/6_1_fill.odb: $(ECO_NETLIST) $(ECO_START_RESULTS)/6_final.odb eco/capture_eco.tcl
	mkdir -p $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS)
	cp $(ECO_START_RESULTS)/6_1_fill.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	ECO_START_ODB=$(abspath $(ECO_START_RESULTS))/6_final.odb ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	  ECO_RESULTS=$(abspath $(ECO_FLOW_RESULTS)) ECO_SDC=$(abspath $(FLOW_SDC)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FLOW_DIR=$(abspath flow) SYNCHRONIZER_LIST=$(abspath $(ECO_SYNTH_BUILD))/synth/synchronizers.txt \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call run_layout_script,eco/capture_eco.tcl,$(ECO_LOG)) || { grep -E 'ERROR|Error' $(ECO_LOG); exit 1; }
	grep -E 'ECO-00(08|12|21|24|25)|^(release|ECO) .* setup' $(ECO_LOG)

$(ECO_FLOW_RESULTS)/6_final.gds: $(ECO_FLOW_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH_BUILD) NETLIST=$(ECO_NETLIST) eco-finish

.PHONY: eco-finish
eco-finish:
	$(FLOW_MAKE) do-6_report do-gds
	$(call STAGE_DEFS,6_final.odb)

# ECO CHECKS
# The project's own checks on the ECO layout and the patched RTL: equivalence of the final netlist, scan
# shift with the chain lengths that the ECO's stitch logged, the four-state reset check and the loop latency
# on the patched RTL and bench, the pin plan, the clock and the cells.
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_SYNTH_BUILD) NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)"
ECO_LOOP_LATENCY = LOOP_LATENCY_BUILD=$(ECO_BUILD)/checks/loop_latency \
	LOOP_LATENCY_FILES="$(MACRO_MODELS) $(ECO_RTL_FILES) $(ECO_SOURCE)/model/sawfish_tr_model_pkg.sv \
	  $(ECO_SOURCE)/tb/sawfish_tr_tb_pkg.sv $(ECO_SOURCE)/tb/sawfish_tr_tb.sv tb/loop_latency_check.sv" \
	LOOP_LATENCY_OPTIONS="-I$(ECO_SOURCE)/tb -I$(ECO_SOURCE)/model -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
ECO_SCAN = SCAN_NETLIST=$(ECO_FLOW_RESULTS)/6_final.v SCAN_STITCH_LOG=$(ECO_LOG) CHECKS_BUILD=$(ECO_BUILD)/checks
ECO_CLOCK_CHECK = CLOCK_CHECK_DEF=$(abspath $(ECO_FLOW_RESULTS))/6_final.def $(CLOCK_CHECK_ENV)

.PHONY: eco-checks eco-test-checks eco-check-clock

eco-checks: eco-source
	$(ECO_MAKE) equivalence-final
	$(ECO_MAKE) CHECKS_BUILD=$(ECO_BUILD)/checks reset-xcheck
	$(ECO_MAKE) $(ECO_SCAN) scan-shift
	$(ECO_MAKE) $(ECO_LOOP_LATENCY) loop-latency-check
	$(ECO_MAKE) check-pins check-cells eco-check-clock

eco-check-clock:
	mkdir -p $(CHECK_DIR)
	$(ECO_CLOCK_CHECK) CLOCK_CHECK_SPEF=$(abspath $(ECO_FLOW_RESULTS))/6_final.spef \
	  $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/check_clock_final.log) || { grep FAIL $(CHECK_DIR)/check_clock_final.log; exit 1; }
	grep -A 20 '^corner' $(CHECK_DIR)/check_clock_final.log

# Each check must still reject its bad case on the ECO layout and the patched RTL, and the shift check of
# the ECO netlist must fail with the chain lengths of release 1.0, which lack the new flops.
ECO_CHECKS_BUILD := $(ECO_BUILD)/checks

.PHONY: eco-test-layout-checks

eco-test-checks: eco-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(ECO_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(ECO_FLOW_RESULTS)/6_final.v > $(ECO_CHECKS_BUILD)/scan_cut.v
	! $(ECO_MAKE) $(ECO_SCAN) SCAN_NETLIST=$(ECO_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(ECO_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(ECO_CHECKS_BUILD)/bad_scan/scan_shift.log
	! $(ECO_MAKE) $(ECO_SCAN) SCAN_STITCH_LOG=$(ECO_START_LOGS)/3_3_place_gp.log CHECKS_BUILD=$(ECO_CHECKS_BUILD)/old_lengths scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(ECO_CHECKS_BUILD)/old_lengths/scan_shift.log
	@echo "the shift check of the ECO netlist fails on a cut chain and on the release 1.0 chain lengths"
	rm -rf $(ECO_CHECKS_BUILD)/bad_rtl && mkdir -p $(ECO_CHECKS_BUILD)/bad_rtl && cp -r $(ECO_SOURCE)/rtl $(ECO_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(ECO_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_lost_irq_reset.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(ECO_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" CHECKS_BUILD=$(ECO_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'RESET X CHECK FAIL' $(ECO_CHECKS_BUILD)/bad_reset/reset_x.log
	$(ECO_MAKE) $(ECO_LOOP_LATENCY) test-loop-latency-check
	$(ECO_MAKE) test-pins-check eco-test-layout-checks
	@echo "the own checks fail on their bad cases on the ECO layout and the patched RTL"

eco-test-layout-checks:
	mkdir -p $(CHECK_DIR)
	! CELLS_CASE=$(abspath tests/cases/cells_all_slvt.tcl) $(CELLS_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_cells.tcl,$(CHECK_DIR)/bad_cells_case.log)
	grep 'FAIL: SLVT cells' $(CHECK_DIR)/bad_cells_case.log
	! CLOCK_CASE=$(abspath tests/cases/clock_late_table.tcl) $(ECO_CLOCK_CHECK) \
	  $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/bad_clock_case.log)
	grep '$(CLOCK_BAD_CASE_FAIL)' $(CHECK_DIR)/bad_clock_case.log

# PICTURE
# The ECO layout with the cells that the ECO added in one colour and its new flops in another
.PHONY: eco-picture
eco-picture:
	mkdir -p $(ECO_CHECKS_BUILD)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(ECO_FLOW_RESULTS))/6_final.def \
	  PICTURE_ECO_CELLS=$(abspath $(ECO_FLOW_RESULTS))/eco_added_cells.txt \
	  PICTURE_PNG=$(abspath $(ECO_CHECKS_BUILD))/layout_eco_full.png PICTURE_RESOLUTION=0.14 \
	  openroad -exit -no_init scripts/eco_picture.tcl > $(ECO_CHECKS_BUILD)/picture.log 2>&1 || { tail -n 20 $(ECO_CHECKS_BUILD)/picture.log; exit 1; }
	convert $(ECO_CHECKS_BUILD)/layout_eco_full.png -resize 600x600 -colors 64 doc/layout_eco.png
	ls -l doc/layout_eco.png

# HAND-OFF VIEWS
# Release 1.1's views come from the ECO layout, by the same rules and checks as release 1.0's.
ECO_HANDOFF = HANDOFF_DIR=$(ECO_BUILD)/handoff VIEWS_SCRATCH=$(ECO_BUILD)/views_scratch
.PHONY: eco-handoff
eco-handoff:
	$(ECO_MAKE) $(ECO_HANDOFF) handoff test-handoff-check
