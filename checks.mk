# OWN CHECKS
# Scan shift through every chain of the stitched netlist, the four-state reset check on the RTL, and the
# loop latency counted on the RTL by the bench.
CHECKS_BUILD := build/checks
CELL_MODEL_DIR := $(CHECKS_BUILD)/cell_models
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard macros/*.sv))

# The kit ships regular-Vt cell models only, so the low-Vt copies are made by renaming.
$(CELL_MODEL_DIR)/.done:
	mkdir -p $(CELL_MODEL_DIR)
	for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELL_MODELS)/empty.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CELL_MODEL_DIR)/$$name.v; \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_MODEL_DIR)/$${name}_$$vt.v; done; \
	done
	touch $@

# SCAN SHIFT
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_STITCH_LOG ?= $(FLOW_LOGS)/3_3_place_gp.log
SCAN_LENGTHS = $(shell sed -n 's/.*scan chain \([0-9]\): \([0-9]*\) flops.*/+length\1=\2/p' $(SCAN_STITCH_LOG))

.PHONY: scan-shift reset-xcheck own-checks test-own-checks

scan-shift: $(CELL_MODEL_DIR)/.done
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@test "$(words $(SCAN_LENGTHS))" = 8 || { echo "no chain lengths in $(SCAN_STITCH_LOG)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)
	$(call run_simulation,scan_shift_tb,tests/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODEL_DIR)/*.v $(MACRO_MODELS),$(GATE_SIMULATION_OPTIONS) $(SCAN_LENGTHS),$(CHECKS_BUILD)/scan_shift.log)
	grep -q 'SCAN SHIFT CHECK PASS' $(CHECKS_BUILD)/scan_shift.log
	grep '^chain' $(CHECKS_BUILD)/scan_shift.log

# FOUR-STATE RESET
reset-xcheck: $(CELL_MODEL_DIR)/.done
	mkdir -p $(CHECKS_BUILD)
	$(call run_simulation,reset_x_tb,tests/reset_x_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(RESET_X_OPTIONS),$(CHECKS_BUILD)/reset_x.log)
	grep 'RESET X CHECK PASS' $(CHECKS_BUILD)/reset_x.log

own-checks: reset-xcheck scan-shift loop-latency-check

# Each check must fail on its bad case: a chain cut in the netlist, and a register left without its reset.
test-own-checks: $(CELL_MODEL_DIR)/.done
	mkdir -p $(CHECKS_BUILD)/bad_rtl
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > $(CHECKS_BUILD)/scan_cut.v
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CHECKS_BUILD)/scan_cut.v CHECKS_BUILD=$(CHECKS_BUILD)/bad_scan > /dev/null 2>&1
	grep -q 'SCAN SHIFT CHECK FAIL' $(CHECKS_BUILD)/bad_scan/scan_shift.log
	rm -rf $(CHECKS_BUILD)/bad_rtl && mkdir -p $(CHECKS_BUILD)/bad_rtl && cp -r rtl $(CHECKS_BUILD)/bad_rtl/
	patch -s -d $(CHECKS_BUILD)/bad_rtl -p1 < tests/cases/reset_x_lost_irq_reset.patch
	! $(MAKE) --no-print-directory reset-xcheck RTL_FILES="$$(echo $(CHECKS_BUILD)/bad_rtl/rtl/*.sv)" CHECKS_BUILD=$(CHECKS_BUILD)/bad_reset > /dev/null 2>&1
	grep -q 'RESET X CHECK FAIL' $(CHECKS_BUILD)/bad_reset/reset_x.log
	$(MAKE) --no-print-directory test-loop-latency-check
	@echo "own checks fail on their bad cases"

# SOURCE COPIES
# The rule that makes a release's source copy must refuse a patch that leaves a backup file in the copy and
# a patch with a hunk that does not apply.
SOURCE_COPY_BUILD := build/source_copy
SOURCE_COPY_CASES := source_copy_backup:holds source_copy_rejected:does.not.apply
.PHONY: test-source-copy
test-source-copy: two-clock-source
	@for entry in $(SOURCE_COPY_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  copy=$(SOURCE_COPY_BUILD)/$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(TWO_CLOCK_SOURCE)/rtl $$copy/ || exit 1; \
	  if ( $(call apply_patch,$$copy,tests/cases/$$case.patch) ) > $$copy.log 2>&1; then \
	    echo "$$case: the source copy was accepted"; exit 1; fi; \
	  grep -E "source copy: FAIL, .*$$message" $$copy.log || { echo "$$case: no refusal"; cat $$copy.log; exit 1; }; \
	done
	@echo "the source-copy rule refuses each bad case"
