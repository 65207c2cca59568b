# RELEASE 2.1: THE INSERT INTERRUPT
# The second patch applies to the copy that carries the capture patch. Its RTL is synthesized with the
# grade's settings as the reference of the ECO's equivalence, and the change itself goes onto the spare
# cells of the routed spare database by a metal-only ECO.
INSERT_PATCH := eco/insert_interrupt.patch
INSERT_BUILD := build/insert
INSERT_SOURCE := $(INSERT_BUILD)/source
INSERT_FLOW_BUILD := $(INSERT_BUILD)/flow
INSERT_NETLIST := $(INSERT_FLOW_BUILD)/synth/$(DESIGN).v
INSERT_RTL_FILES = $(sort $(wildcard $(INSERT_SOURCE)/rtl/*.sv))
INSERT_SIGNOFF_CONFIG := signoff/$(DESIGN)_1200_insert_eco.toml
INSERT_RESULTS := $(INSERT_FLOW_BUILD)/results/asap7/$(DESIGN)/base
INSERT_LOGS := $(INSERT_FLOW_BUILD)/logs/asap7/$(DESIGN)/base
INSERT_LOG := $(INSERT_LOGS)/eco.log
INSERT_MAKE = $(GRADE_MAKE) BUILD=$(INSERT_FLOW_BUILD) NETLIST=$(INSERT_NETLIST) RTL_FILES="$(INSERT_RTL_FILES)"

.PHONY: insert-source insert-synth insert-layout

insert-source: $(INSERT_SOURCE)/.applied

$(INSERT_SOURCE)/.applied: $(ECO_SOURCE)/.applied $(INSERT_PATCH)
	rm -rf $(INSERT_SOURCE) && mkdir -p $(INSERT_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(INSERT_SOURCE)/
	$(call apply_patch,$(INSERT_SOURCE),$(INSERT_PATCH))
	touch $@

insert-synth: insert-source
	$(INSERT_MAKE) synth

# METAL-ONLY ECO
insert-layout: $(INSERT_RESULTS)/6_final.gds

$(INSERT_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/6_final.odb eco/insert_eco.tcl
	mkdir -p $(INSERT_RESULTS) $(INSERT_LOGS)
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(INSERT_RESULTS)/6_1_fill.sdc
	ECO_START_ODB=$(abspath $(SPARE_RESULTS))/6_final.odb ECO_START_SPEF=$(abspath $(SPARE_RESULTS))/6_final.spef \
	  ECO_RESULTS=$(abspath $(INSERT_RESULTS)) ECO_SDC=$(abspath $(GRADE_SDC)) FLOW_DIR=$(abspath flow) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call run_layout_script,eco/insert_eco.tcl,$(INSERT_LOG)) || { grep -E 'ERROR|Error' $(INSERT_LOG); exit 1; }
	grep -E 'ECO-00(11|12|14|16|17)' $(INSERT_LOG)

$(INSERT_RESULTS)/6_final.gds: $(INSERT_RESULTS)/6_1_fill.odb
	$(INSERT_MAKE) eco-finish

# ECO CHECKS
# The ECO netlist proved equal to the RTL with both patches, the four-state reset check and the loop
# latency on that RTL and its bench, scan shift with the spare stage's chain lengths, the pin plan and the
# pins against the grade's, the clock and the cells.
INSERT_CHECKS_BUILD := $(INSERT_BUILD)/own_checks
INSERT_SCAN = SCAN_NETLIST=$(INSERT_RESULTS)/6_final.v SCAN_STITCH_LOG=$(SPARE_LOG) CHECKS_BUILD=$(INSERT_CHECKS_BUILD)
INSERT_LOOP_LATENCY = LOOP_LATENCY_BUILD=$(INSERT_CHECKS_BUILD)/loop_latency \
	LOOP_LATENCY_FILES="$(MACRO_MODELS) $(INSERT_RTL_FILES) $(INSERT_SOURCE)/model/sawfish_tr_model_pkg.sv \
	  $(INSERT_SOURCE)/tb/sawfish_tr_tb_pkg.sv $(INSERT_SOURCE)/tb/sawfish_tr_tb.sv tb/loop_latency_check.sv" \
	LOOP_LATENCY_OPTIONS="-I$(INSERT_SOURCE)/tb -I$(INSERT_SOURCE)/model -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
INSERT_PINS_EQUAL = PINS_REFERENCE_DEF=$(GRADE_RESULTS)/6_final.def PINS_EQUAL_BUILD=$(INSERT_CHECKS_BUILD)

.PHONY: insert-checks insert-test-checks

insert-checks: insert-source
	$(MAKE) --no-print-directory $(INSERT_RENAME)
	$(INSERT_MAKE) EQ_RENAME=$(INSERT_RENAME) equivalence-final
	$(INSERT_MAKE) CHECKS_BUILD=$(INSERT_CHECKS_BUILD) reset-xcheck
	$(INSERT_MAKE) $(INSERT_SCAN) scan-shift
	$(INSERT_MAKE) $(INSERT_LOOP_LATENCY) loop-latency-check
	$(INSERT_MAKE) check-pins check-cells stage-check-clock
	$(MAKE) --no-print-directory grade-pins-equal PINS_EQUAL_DEF=$(INSERT_RESULTS)/6_final.def $(INSERT_PINS_EQUAL)

# Each check must still reject its bad case on the ECO layout and the doubly patched RTL. The reset
# case drops the reset of the four-bit IRQ_STATUS.
insert-test-checks: insert-source $(CELL_MODEL_DIR)/.done
	mkdir -p $(INSERT_CHECKS_BUILD)
	sed -f tests/cases/scan_chain_cut.sed $(INSERT_RESULTS)/6_final.v > $(INSERT_CHECKS_BUILD)/scan_cut.v
	! $(INSERT_MAKE) $(INSERT_SCAN) SCAN_NETLIST=$(INSERT_CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(INSERT_CHECKS_BUILD)/bad_scan scan-shift > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(INSERT_CHECKS_BUILD)/bad_scan/scan_shift.log
	rm -rf $(INSERT_CHECKS_BUILD)/bad_rtl && mkdir -p $(INSERT_CHECKS_BUILD)/bad_rtl && cp -r $(INSERT_SOURCE)/rtl $(INSERT_CHECKS_BUILD)/bad_rtl/
	patch -s -d $(INSERT_CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_lost_insert_irq_reset.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(INSERT_CHECKS_BUILD)/bad_rtl/rtl/*.sv)" CHECKS_BUILD=$(INSERT_CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'RESET X CHECK FAIL' $(INSERT_CHECKS_BUILD)/bad_reset/reset_x.log
	$(INSERT_MAKE) $(INSERT_LOOP_LATENCY) test-loop-latency-check
	$(INSERT_MAKE) test-pins-check stage-test-layout-checks
	sed -f tests/cases/pin_moved_def.sed $(INSERT_RESULTS)/6_final.def > $(INSERT_CHECKS_BUILD)/pin_moved.def
	! $(MAKE) --no-print-directory grade-pins-equal PINS_EQUAL_DEF=$(INSERT_CHECKS_BUILD)/pin_moved.def $(INSERT_PINS_EQUAL) \
	  > $(INSERT_CHECKS_BUILD)/bad_pins_equal.log 2>&1
	grep -q 'differ' $(INSERT_CHECKS_BUILD)/bad_pins_equal.log
	@echo "the own checks fail on their bad cases on the ECO layout and the doubly patched RTL"

# HAND-OFF VIEWS
# Release 2.1's views come from the ECO database by the rules and checks of release 1.0; its abstract and
# pin order must equal the grade's, and the GDS layers that differ from the spare database's are listed.
INSERT_HANDOFF_DIR := $(INSERT_BUILD)/handoff
INSERT_LAYER_DIFF := $(INSERT_CHECKS_BUILD)/gds_layers.txt
# The layers that a metal-only change keeps: M1 with the cell pins, and the grid's M8, M9 and their vias
INSERT_KEPT_LAYERS := M1,M8,M9,V7,V8
.PHONY: insert-handoff insert-gds-layers
insert-handoff: insert-source
	$(INSERT_MAKE) HANDOFF_DIR=$(INSERT_HANDOFF_DIR) VIEWS_SCRATCH=$(INSERT_BUILD)/views_scratch handoff test-handoff-check
	$(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEWS_SCRATCH=$(GRADE_BUILD)/views_scratch $(GRADE_HANDOFF_DIR)/$(DESIGN).lef $(GRADE_HANDOFF_DIR)/$(DESIGN).pins
	cmp $(GRADE_HANDOFF_DIR)/$(DESIGN).lef $(INSERT_HANDOFF_DIR)/$(DESIGN).lef
	cmp $(GRADE_HANDOFF_DIR)/$(DESIGN).pins $(INSERT_HANDOFF_DIR)/$(DESIGN).pins
	@echo "insert-handoff: abstract and pin order equal the grade's"

insert-gds-layers:
	mkdir -p $(INSERT_CHECKS_BUILD)
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(SPARE_RESULTS)/6_final.gds $(INSERT_RESULTS)/6_final.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp --keep $(INSERT_KEPT_LAYERS) > $(INSERT_LAYER_DIFF) || { cat $(INSERT_LAYER_DIFF); exit 1; }
	cat $(INSERT_LAYER_DIFF)

# The comparison must fail on a GDS with one more M1 shape.
.PHONY: insert-test-gds-layers
insert-test-gds-layers:
	mkdir -p $(INSERT_CHECKS_BUILD)
	$(PYTHON_EXE) tests/cases/gds_extra_m1.py $(INSERT_RESULTS)/6_final.gds $(INSERT_CHECKS_BUILD)/extra_m1.gds
	! $(PYTHON_EXE) scripts/gds_layer_diff.py $(SPARE_RESULTS)/6_final.gds $(INSERT_CHECKS_BUILD)/extra_m1.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp --keep $(INSERT_KEPT_LAYERS) > $(INSERT_CHECKS_BUILD)/bad_gds_layers.txt
	grep 'FAIL: kept layer M1 differs' $(INSERT_CHECKS_BUILD)/bad_gds_layers.txt

# PICTURE
# The part of the ECO layout that holds the spares of the change, the gates in one highlight colour and the
# two flops in another
.PHONY: insert-picture
insert-picture:
	mkdir -p $(INSERT_CHECKS_BUILD)
	awk 'NR > 1 && $$1 != "rewire" {print $$3}' $(INSERT_RESULTS)/eco_gates.txt > $(INSERT_CHECKS_BUILD)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(INSERT_RESULTS))/6_final.def \
	  PICTURE_ECO_CELLS=$(abspath $(INSERT_CHECKS_BUILD))/picture_cells.txt \
	  PICTURE_PNG=$(abspath $(INSERT_CHECKS_BUILD))/layout_insert_full.png PICTURE_RESOLUTION=0.02 \
	  openroad -exit -no_init scripts/eco_picture.tcl > $(INSERT_CHECKS_BUILD)/picture.log 2>&1 || { tail -n 20 $(INSERT_CHECKS_BUILD)/picture.log; exit 1; }
	convert $(INSERT_CHECKS_BUILD)/layout_insert_full.png -resize 800x800 -colors 64 doc/layout_1200_insert.png
	ls -l doc/layout_1200_insert.png

# OFFSET PATHS
.PHONY: insert-offsets
insert-offsets:
	$(MAKE) --no-print-directory grade-offsets OFFSETS_RESULTS=$(INSERT_RESULTS) OFFSETS_BUILD=$(INSERT_CHECKS_BUILD)

# The equivalence check pairs registers by name, so the copy of the ECO netlist that it reads names the
# two spare flops of the change by the registers that synthesis gives the RTL (the ECO's own map).
INSERT_RENAME := $(INSERT_CHECKS_BUILD)/register_names.sed
$(INSERT_RENAME): $(INSERT_RESULTS)/6_1_fill.odb $(INSERT_NETLIST) scripts/eco_register_names.py
	mkdir -p $(@D)
	python3 scripts/eco_register_names.py $(INSERT_RESULTS)/eco_registers.txt $(INSERT_NETLIST) > $@
	test "$$(grep -c . $@)" = 2

# SPLICED ENDPOINTS
# Setup at SS and hold at FF into every endpoint that the change reaches, on the spare database and on the
# ECO's, each with its extracted parasitics and the functional constraints
INSERT_ENDPOINTS = u_register_file.interrupt$$_SDFF_PP0_/D u_register_file.core_read_data\[0\]$$_DFFE_PP_/D \
	u_register_file.core_read_data\[1\]$$_DFFE_PP_/D u_register_file.core_read_data\[3\]$$_DFFE_PP_/D
INSERT_ENDPOINTS_TABLE := $(INSERT_CHECKS_BUILD)/endpoints.txt
.PHONY: insert-endpoints
insert-endpoints:
	mkdir -p $(INSERT_CHECKS_BUILD)
	rm -f $(INSERT_ENDPOINTS_TABLE)
	for stage in spare eco; do for corner in ss ff; do \
	  results=$(SPARE_RESULTS); pins='$(INSERT_ENDPOINTS)'; \
	  test $$stage = eco && { results=$(INSERT_RESULTS); pins="$$pins $$(awk '{print $$1 "/D"}' $(INSERT_RESULTS)/eco_registers.txt)"; }; \
	  log=$(INSERT_CHECKS_BUILD)/endpoints_$${stage}_$${corner}.log; \
	  ENDPOINTS_DEF=$(abspath $$results)/6_final.def ENDPOINTS_SPEF=$(abspath $$results)/6_final.spef ENDPOINTS_CORNER=$$corner \
	    ENDPOINTS_SDC="$(abspath $(PERIOD_SDC) constraints/$(DESIGN).func.sdc)" ENDPOINTS_PINS="$$pins" \
	    $(call run_layout_script,scripts/report_endpoints.tcl,$$log) || { tail -n 5 $$log; exit 1; }; \
	  sed -n "s/^endpoint /$$stage /p" $$log >> $(INSERT_ENDPOINTS_TABLE); \
	done; done
	cat $(INSERT_ENDPOINTS_TABLE)
