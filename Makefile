DESIGN := sawfish_tr
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_CONFIG ?= flow/config.mk
# Constraints that a speed grade reads ahead of the project's own, such as its clk_core period
SDC_SETTINGS ?=
# A Python with the klayout module, for the GDS layer comparison of release 2.1. The environment's own
# PYTHON_EXE wins where it is set.
PYTHON_EXE ?= python3

include tools/tools.mk
include tools/simulation.mk

# RELEASE SOURCE COPIES
# $(call apply_patch,FOLDER,PATCH) applies a release's patch to its source copy. A hunk that does not apply
# fails the step, and so does a backup or reject file left in the copy, because a patch later taken from a
# tree that holds one would carry it into the next release.
apply_patch = patch -s -d $(1) -p1 --forward --no-backup-if-mismatch -r - < $(2) \
	|| { echo "source copy: FAIL, $(2) does not apply cleanly to $(1)"; exit 1; }; \
	left=$$(find $(1) -name '*.orig' -o -name '*.rej'); \
	if [ -n "$$left" ]; then echo "source copy: FAIL, $(1) holds" $$left; exit 1; fi

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_SDC := constraints/$(DESIGN).flow.sdc
FLOW_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
FLOW_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
CHECK_DIR := $(BUILD)/checks
EQ_DIR := $(BUILD)/equivalence

# Weak cells as in the platform, scan flops (placed only by the swap), and the Q-output flops without a scan twin
FLOW_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

.PHONY: check-pins test-pins-check ci ci-release function eco-function insert-function grade-1333-function early equivalence-placed test-equivalence-placed signoff synth floorplan place cts route finish layout equivalence equivalence-final ci-flow check-floorplan check-clock check-cells test-checks picture unit-picture clean-flow handoff test-handoff-check

# CONTINUOUS INTEGRATION
# The bench on the RTL with its coverage and mutants, the flow through global placement with its checks, the placed and
# stitched netlist proved equal to the RTL, the constraints held to the specification's limits on the placed
# DEF, and the project's own checks with their bad cases.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_DIR := build/ci
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v

# The function checks of release 4.0's source, of release 1.0's source, of the patched source (which
# releases 1.1 and 2.0 share) and of the doubly patched source of release 2.1 (which the derivative shares),
# and the flows of release 1.0, the grade, the derivative, releases 3.1 and 3.2 and the 1,333 MHz grade run
# side by side.
ci:
	$(MAKE) --no-print-directory eco-source insert-source gated-source two-clock-source grade-1333-source two-clock-gated-bench-copy $(CELL_MODEL_DIR)/.done
	$(MAKE) --no-print-directory -j4 --output-sync=target grade-1333-function function eco-function insert-function ci-release grade-ci compact-ci gated-ci two-clock-ci grade-1333-ci
	@echo "ci passed"

# Each lane runs its own steps in order.
ci-release:
	$(MAKE) --no-print-directory -j1 ci-flow equivalence-placed early reset-xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory test-floorplan-check
	$(MAKE) --no-print-directory check-pins test-pins-check PINS_CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory test-own-checks SCAN_NETLIST=$(PLACED_NETLIST)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The release 1.1 configuration's function checks on the patched copy
eco-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_function

# The release 2.1 configuration's function checks on the doubly patched copy
insert-function: insert-source
	signoff run $(INSERT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/insert_function

# The release 4.0 configuration's function checks on the copy with all five patches and the aligned tests'
# correction
grade-1333-function: grade-1333-source two-clock-gated-bench-copy
	signoff run $(GRADE_1333_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/grade_1333_function

$(PLACED_NETLIST): $(PLACED_ODB)
	STAGE_ODB=$(abspath $(PLACED_ODB)) NETLIST_OUT=$(abspath $@) $(call run_layout_script,scripts/write_netlist.tcl,$@.log)

early: $(PLACED_ODB)
	$(call STAGE_DEFS,3_3_place_gp.odb)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(CI_DIR)/early

# The placed netlist has its scan chains, so shift is held off and the scan outputs are left out.
EQ_PLACED_DIR := $(BUILD)/equivalence_placed
equivalence-placed: $(PLACED_NETLIST)
	rm -rf $(EQ_PLACED_DIR) && mkdir -p $(EQ_PLACED_DIR)/in
	$(call run_reference,$(EQ_PLACED_DIR)/in,$(RTL_FILES))
	$(call prepare_equivalence,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQ_PLACED_DIR))
	$(call run_equivalence,$(EQ_PLACED_DIR))

# The placed proof must find a netlist with one gate changed after placement unequal to the RTL: the first
# two-input AND outside the spare cells turned into an OR (tests/cases/placed_gate_changed.sed). The
# reference of the proof above is reused.
EQ_PLACED_BAD_DIR := $(BUILD)/equivalence_placed_bad
test-equivalence-placed: $(PLACED_NETLIST)
	test -f $(EQ_PLACED_DIR)/in/reference.v || { echo "equivalence bad case: run equivalence-placed first"; exit 1; }
	rm -rf $(EQ_PLACED_BAD_DIR) && mkdir -p $(EQ_PLACED_BAD_DIR)/in
	sed -f tests/cases/placed_gate_changed.sed $(PLACED_NETLIST) > $(EQ_PLACED_BAD_DIR)/placed_gate_changed.v
	diff $(PLACED_NETLIST) $(EQ_PLACED_BAD_DIR)/placed_gate_changed.v | grep '^[<>]' | tee $(EQ_PLACED_BAD_DIR)/change.txt
	test "$$(grep -c '^> *OR2x2_ASAP7_75t_' $(EQ_PLACED_BAD_DIR)/change.txt)" = 1 && test "$$(wc -l < $(EQ_PLACED_BAD_DIR)/change.txt)" = 2
	cp $(EQ_PLACED_DIR)/in/reference.v* $(EQ_PLACED_BAD_DIR)/in/
	$(call prepare_equivalence,$(EQ_PLACED_BAD_DIR)/placed_gate_changed.v,$(SYNTH_DIR)/stages,$(EQ_PLACED_BAD_DIR))
	$(call run_equivalence_refused,$(EQ_PLACED_BAD_DIR))
	@echo "the placed proof refuses a netlist with one gate changed"

test-floorplan-check:
	mkdir -p $(CHECK_DIR)
	! FLOORPLAN_CASE=$(abspath tests/cases/tap_tables_facing_west.tcl) FLOORPLAN_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb \
	  $(FLOORPLAN_CHECK_ENV) $(call run_layout_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/bad_case.log)
	grep 'pins facing west' $(CHECK_DIR)/bad_case.log
	! FLOORPLAN_CASE=$(abspath tests/cases/bank_channel_narrow.tcl) FLOORPLAN_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb \
	  $(FLOORPLAN_CHECK_ENV) $(call run_layout_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/bad_channel_case.log)
	grep 'FAIL: u_tap_table_yi.u_ram and u_reference_bank_x.u_ram leave a .* under 12 um' $(CHECK_DIR)/bad_channel_case.log
	grep -q 'check_floorplan: FAIL, 1 faults' $(CHECK_DIR)/bad_channel_case.log

# SIGN-OFF
# From a clean build to GDS, then the whole sign-off and the project's own checks; then the release 1.1 ECO on
# that layout, its own checks and hand-off views, and its sign-off; then the 1,200 MHz grade from synthesis to
# GDS, its checks, offset paths and views, and its sign-off; then the grade's spare cells and the release 2.1
# metal-only ECO on them, each with its checks and sign-off; then the compact derivative from the release 2.1
# netlist to GDS, its checks, offset paths and views, and its sign-off; then release 3.1 from synthesis of the
# third patch's source to GDS, its checks, offset paths and views, and its sign-off; then release 3.2 from
# synthesis of the fourth patch's source likewise; then the 1,333 MHz grade (release 4.0) from synthesis of
# the fifth patch's source likewise. Outside CI.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_capture_eco.toml
signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory equivalence-final own-checks test-checks test-own-checks handoff test-handoff-check
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-checks eco-test-checks eco-handoff
	signoff run $(ECO_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory grade-layout
	$(MAKE) --no-print-directory grade-checks grade-test-checks grade-offsets grade-handoff
	signoff run $(GRADE_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory spare-checks spare-test-checks
	signoff run $(SPARE_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory insert-synth
	$(MAKE) --no-print-directory insert-layout
	$(MAKE) --no-print-directory insert-checks insert-test-checks insert-offsets insert-handoff insert-gds-layers insert-test-gds-layers
	signoff run $(INSERT_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory compact-layout
	$(MAKE) --no-print-directory compact-checks compact-test-checks compact-offsets compact-handoff
	signoff run $(COMPACT_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory gated-layout
	$(MAKE) --no-print-directory gated-checks gated-test-checks gated-offsets gated-handoff
	signoff run $(GATED_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory two-clock-layout
	$(MAKE) --no-print-directory two-clock-checks two-clock-test-checks two-clock-offsets two-clock-handoff
	$(MAKE) --no-print-directory two-clock-bench test-two-clock-bench two-clock-gated-bench two-clock-frozen-start
	signoff run $(TWO_CLOCK_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory grade-1333-layout
	$(MAKE) --no-print-directory grade-1333-checks grade-1333-test-checks grade-1333-offsets grade-1333-handoff
	$(MAKE) --no-print-directory grade-1333-bench test-grade-1333-bench grade-1333-aligned-bench test-grade-1333-aligned-bench
	signoff run $(GRADE_1333_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory hold-count-releases

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/$(DESIGN).func.sdc $(FLOW_SDC) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES))

# The flow reads this one-line SDC, so that the flow SDC finds its neighbours from its own folder. The flow
# takes both files as old, so its first database is removed to have every stage follow a new netlist.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.*
	cp -p $(NETLIST) $@
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc

# LAYOUT
# Each stage leaves its database, and a DEF is written beside it.
STAGE_DEFS = for odb in $(abspath $(FLOW_RESULTS))/$(1); do \
	  test $${odb%.odb}.def -nt $$odb 2>/dev/null || STAGE_ODB=$$odb $(call run_layout_script,scripts/write_def.tcl,$${odb%.odb}.def.log) || exit 1; \
	done

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan
	$(call STAGE_DEFS,2_*.odb)

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place
	$(call STAGE_DEFS,[23]_*.odb)

cts: place
	$(FLOW_MAKE) cts
	$(call STAGE_DEFS,4_*.odb)

# Detailed routing starts only from a global route whose final congestion report shows no gcell edge over the
# router's reserve.
route: cts
	$(FLOW_MAKE) $(abspath $(FLOW_RESULTS))/5_1_grt.odb
	$(call global_route_clean,$(FLOW_LOGS)/5_1_grt.log)
	$(FLOW_MAKE) route
	$(call STAGE_DEFS,5_*.odb)

# Fill, the final database with its DEF, netlist and extracted parasitics, and the merged GDS
finish: route
	$(FLOW_MAKE) finish

# From synthesis to the final DEF, with the layout checks
layout: finish
	$(MAKE) check-floorplan check-pins check-clock check-cells

# HAND-OFF VIEWS
# What chip integration receives, taken from the final layout: GDS, abstract, a timing model for each mode and
# corner, netlist, parasitics, the constraints of both modes and the pin order. The checks hold the abstract,
# the models and the pin order to the RTL top's ports, and read each delivered SDC in a plain timer session.
HANDOFF_DIR := build/handoff
VIEWS_SCRATCH := build/views_scratch
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
FUNC_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)
SHIFT_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_shift_$(corner).lib)
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(FUNC_MODELS) $(SHIFT_MODELS) \
	$(DESIGN).v $(DESIGN).spef $(foreach mode,$(HANDOFF_MODES),$(DESIGN).$(mode).sdc) $(DESIGN).pins
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEWS='$(HANDOFF_VIEWS)' RTL_TOP=$(abspath rtl/$(DESIGN).sv)

# $(call check_handoff_sdc,SDC,CORNER,LOG) reads one SDC with the delivered netlist and parasitics and the
# corner's Liberty in sta, where no sign-off file can be sourced.
check_handoff_sdc = HANDOFF_SDC=$(abspath $(1)) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(DESIGN).v) \
	HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(DESIGN).spef) HANDOFF_SCRATCH=$(abspath $(VIEWS_SCRATCH)) PLATFORM_DIR=$(PLATFORM_DIR) \
	sta -no_init -exit scripts/check_handoff_sdc.tcl > $(3) 2>&1

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/$(DESIGN).lef) $(HANDOFF_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_handoff.tcl,$(VIEWS_SCRATCH)/check_handoff.log) || { grep -E 'FAIL|Error' $(VIEWS_SCRATCH)/check_handoff.log; exit 1; }
	tail -n 1 $(VIEWS_SCRATCH)/check_handoff.log
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(VIEWS_SCRATCH)/check_sdc_$${mode}_$${corner}.log; \
	  $(call check_handoff_sdc,$(HANDOFF_DIR)/$(DESIGN).$${mode}.sdc,$${corner},$${log}) || { grep -E '^(FAIL|Error)' $${log}; exit 1; }; \
	  grep '^check_handoff_sdc: pass' $${log} || exit 1; \
	done; done

$(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v spef): $(HANDOFF_DIR)/$(DESIGN).%: $(FLOW_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# The project's constraints take each clock's port reference from the sign-off helper. The delivered ones
# name the register that it picks on the final layout, nearest the mean latency at every corner at once, and
# read without the helper. They are made again whenever the layout changes.
SDC_HELPER := /opt/signoff/sdc.tcl
$(addprefix $(HANDOFF_DIR)/$(DESIGN).,$(addsuffix .sdc,$(HANDOFF_MODES))): $(HANDOFF_DIR)/%: constraints/% \
	  $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef scripts/write_handoff_sdc.tcl scripts/corner_liberty.tcl $(SDC_HELPER) $(SDC_SETTINGS)
	mkdir -p $(@D) $(VIEWS_SCRATCH)
	HANDOFF_SDC_SOURCE=$(abspath $<) HANDOFF_SDC=$(abspath $@) HANDOFF_SDC_SETTINGS='$(SDC_SETTINGS)' \
	  HANDOFF_SDC_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb HANDOFF_SDC_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
	  $(call run_layout_script,scripts/write_handoff_sdc.tcl,$(VIEWS_SCRATCH)/$*.log) || { tail -n 20 $(VIEWS_SCRATCH)/$*.log; exit 1; }
	grep '^reference' $(VIEWS_SCRATCH)/$*.log

$(HANDOFF_DIR)/$(DESIGN).lef: $(FLOW_RESULTS)/6_final.odb scripts/write_abstract.tcl
	mkdir -p $(@D) $(VIEWS_SCRATCH)
	ABSTRACT_ODB=$(abspath $<) ABSTRACT_LEF=$(abspath $@) \
	  $(call run_layout_script,scripts/write_abstract.tcl,$(VIEWS_SCRATCH)/abstract.log) || { tail -n 20 $(VIEWS_SCRATCH)/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).pins: $(FLOW_RESULTS)/6_final.def scripts/write_pin_order.tcl
	mkdir -p $(@D) $(VIEWS_SCRATCH)
	PIN_ORDER_DEF=$(abspath $<) PIN_ORDER_FILE=$(abspath $@) \
	  $(call run_layout_script,scripts/write_pin_order.tcl,$(VIEWS_SCRATCH)/pin_order.log) || { tail -n 20 $(VIEWS_SCRATCH)/pin_order.log; exit 1; }

# The timing models come from the delivered constraints of their mode without the port drivers, since the
# model would otherwise count the clock port's driving cell into every arc. Each corner is written in a
# session of its own, with that corner's cells and the SRAMs' typical views.
$(VIEWS_SCRATCH)/$(DESIGN).%.view.sdc: $(HANDOFF_DIR)/$(DESIGN).%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

VIEW_INPUTS := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef scripts/write_timing_view.tcl scripts/corner_liberty.tcl
# $(call write_timing_view,CORNER,SDC) writes the target
write_timing_view = mkdir -p $(@D) && VIEW_CORNER=$(1) VIEW_SDC=$(abspath $(2)) VIEW_LIB=$(abspath $@) \
	VIEW_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb VIEW_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
	$(call run_layout_script,scripts/write_timing_view.tcl,$(VIEWS_SCRATCH)/$(basename $(@F)).log) \
	|| { tail -n 20 $(VIEWS_SCRATCH)/$(basename $(@F)).log; exit 1; }

$(addprefix $(HANDOFF_DIR)/,$(FUNC_MODELS)): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(VIEWS_SCRATCH)/$(DESIGN).func.view.sdc $(VIEW_INPUTS)
	$(call write_timing_view,$*,$<)

$(addprefix $(HANDOFF_DIR)/,$(SHIFT_MODELS)): $(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_SCRATCH)/$(DESIGN).shift.view.sdc $(VIEW_INPUTS)
	$(call write_timing_view,$*,$<)

# Each check must reject its bad case, and for that reason alone: the view check an abstract that lacks
# scan_out[7] and a shift model whose scan_clk is no clock, the SDC check a functional SDC that still sources
# the sign-off helper.
test-handoff-check: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(VIEWS_SCRATCH)
	sed -f tests/cases/abstract_port_missing.sed $(HANDOFF_DIR)/$(DESIGN).lef > $(VIEWS_SCRATCH)/bad_abstract.lef
	! HANDOFF_LEF=$(abspath $(VIEWS_SCRATCH))/bad_abstract.lef $(HANDOFF_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_handoff.tcl,$(VIEWS_SCRATCH)/bad_handoff_case.log)
	grep 'FAIL: abstract lacks port scan_out\[7\]' $(VIEWS_SCRATCH)/bad_handoff_case.log
	grep -q 'check_handoff: 1 failures' $(VIEWS_SCRATCH)/bad_handoff_case.log
	rm -rf $(VIEWS_SCRATCH)/bad_model && mkdir -p $(VIEWS_SCRATCH)/bad_model
	for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(VIEWS_SCRATCH)/bad_model/$$view; done
	rm $(VIEWS_SCRATCH)/bad_model/$(DESIGN)_shift_ss.lib
	sed -f tests/cases/shift_model_scan_clk_not_clock.sed $(HANDOFF_DIR)/$(DESIGN)_shift_ss.lib > $(VIEWS_SCRATCH)/bad_model/$(DESIGN)_shift_ss.lib
	! HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/$(DESIGN).lef) $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(abspath $(VIEWS_SCRATCH))/bad_model \
	  $(call run_layout_script,scripts/check_handoff.tcl,$(VIEWS_SCRATCH)/bad_model_case.log)
	grep 'FAIL: $(DESIGN)_shift_ss.lib has the clocks {}, not {scan_clk}' $(VIEWS_SCRATCH)/bad_model_case.log
	grep -q 'check_handoff: 1 failures' $(VIEWS_SCRATCH)/bad_model_case.log
	sed -f tests/cases/handoff_sdc_sources_helper.sed $(HANDOFF_DIR)/$(DESIGN).func.sdc > $(VIEWS_SCRATCH)/bad_helper.sdc
	! grep -q 'source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/$(DESIGN).func.sdc
	grep -q 'source /opt/signoff/sdc.tcl' $(VIEWS_SCRATCH)/bad_helper.sdc
	! $(call check_handoff_sdc,$(VIEWS_SCRATCH)/bad_helper.sdc,ss,$(VIEWS_SCRATCH)/bad_sdc_case.log)
	grep 'FAIL: bad_helper.sdc stops: .* sources /opt/signoff/sdc.tcl' $(VIEWS_SCRATCH)/bad_sdc_case.log
	grep -q 'check_handoff_sdc: 1 failures' $(VIEWS_SCRATCH)/bad_sdc_case.log

# CI: through global placement, then the checks that must hold there
ci-flow: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan
	$(FLOW_MAKE) $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb
	mkdir -p $(CHECK_DIR)
	$(call run_layout_script,scripts/check_placed.tcl,$(CHECK_DIR)/check_placed.log) || { cat $(CHECK_DIR)/check_placed.log; exit 1; }
	! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_LOGS)/2_1_floorplan.log $(CHECK_DIR)/check_placed.log
	$(MAKE) check-floorplan

# The floorplan is held to the starting utilization, and the latest placed stage to the rest.
FLOORPLAN_CHECK_ENV = SYNCHRONIZER_LIST=$(abspath $(SYNTH_DIR))/synchronizers.txt
check-floorplan:
	mkdir -p $(CHECK_DIR)
	for stage in 2_floorplan $$(cd $(FLOW_RESULTS) && for placed in 3_5_place_dp 3_3_place_gp; do test -f $$placed.odb && echo $$placed && break; done); do \
	  FLOORPLAN_ODB=$(abspath $(FLOW_RESULTS))/$$stage.odb $(FLOORPLAN_CHECK_ENV) \
	    $(call run_layout_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/check_floorplan_$$stage.log) \
	    || { grep -E 'FAIL|Error' $(CHECK_DIR)/check_floorplan_$$stage.log; exit 1; }; \
	  tail -n 1 $(CHECK_DIR)/check_floorplan_$$stage.log; \
	done

# PIN PLAN
# Every signal pin of the final DEF stands where the pin plan puts it, and the check must reject a pin moved
# by one track.
PINS_CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
PINS_CHECK_ENV = PINS_CHECK_DEF=$(abspath $(PINS_CHECK_DEF)) \
	TAP_COLUMN_BOTTOM=$(shell sed -n 's/^export TAP_COLUMN_BOTTOM = //p' flow/config.mk)
check-pins:
	mkdir -p $(CHECK_DIR)
	$(PINS_CHECK_ENV) $(call run_layout_script,scripts/check_pins.tcl,$(CHECK_DIR)/check_pins.log) || { grep -E 'FAIL|Error' $(CHECK_DIR)/check_pins.log; exit 1; }
	tail -n 1 $(CHECK_DIR)/check_pins.log

# A pin moved under the west capture buffer fails twice, off its planned place and under the macro's halo.
test-pins-check:
	mkdir -p $(CHECK_DIR)
	! PINS_CASE=$(abspath tests/cases/pin_moved.tcl) $(PINS_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_pins.tcl,$(CHECK_DIR)/bad_pins_case.log)
	grep 'FAIL: chn_xi\[5\] stands at' $(CHECK_DIR)/bad_pins_case.log
	grep -q 'check_pins: 350 pins planned, 1 failures' $(CHECK_DIR)/bad_pins_case.log
	! PINS_CASE=$(abspath tests/cases/pin_under_macro.tcl) $(PINS_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_pins.tcl,$(CHECK_DIR)/bad_pins_macro_case.log)
	grep 'FAIL: apb_pslverr at .* stands under u_capture_buffer_x.u_ram' $(CHECK_DIR)/bad_pins_macro_case.log
	grep -q 'check_pins: 350 pins planned, 2 failures' $(CHECK_DIR)/bad_pins_macro_case.log

# CLOCK AND CELL CHECKS
# Insertion delay, skew and offsets of clk_core at every corner: on the tree as built, before repair, and on
# the final layout with its extracted parasitics. A release's offset pins are those of its offset table
# (Intentional clock offsets): the four tap-table clock pins where its settings feed the tap tables from a
# level above the leaf (TAP_TABLE_CLOCK_LEVELS above 0, releases 1.0 to 3.0), and none where they do not
# (releases 3.1 to 4.0), whose tap-table pins are then held to the skew with every other sink.
TAP_TABLE_CLOCK_LEVELS = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_CONFIG) -f scripts/setting.mk setting NAME=TAP_TABLE_CLOCK_LEVELS)
CLOCK_OFFSET_PINS = $(if $(filter-out 0,$(TAP_TABLE_CLOCK_LEVELS)),u_tap_table_*.u_ram/clk)
CLOCK_CHECK_ENV = CLOCK_CHECK_SDC='$(abspath $(SDC_SETTINGS) constraints/$(DESIGN).func.sdc)' CLOCK_CHECK_PARASITICS=$(abspath flow/parasitics.tcl) \
	CLOCK_OFFSET_PINS='$(CLOCK_OFFSET_PINS)'
# The bad case takes the XI tap table's clock behind six buffers: an offset over its bound where the table is
# an offset pin, and the latest sink of a skew over 80 ps where it is balanced.
CLOCK_BAD_CASE_FAIL = $(if $(CLOCK_OFFSET_PINS),FAIL: u_tap_table_xi.u_ram/clk offset,FAIL: skew .* latest sink u_tap_table_xi.u_ram/clk)
.PHONY: clock-offset-setting
clock-offset-setting:
	@echo "$(FLOW_CONFIG): TAP_TABLE_CLOCK_LEVELS $(TAP_TABLE_CLOCK_LEVELS), offset pins '$(CLOCK_OFFSET_PINS)'"
	@echo "$(TAP_TABLE_CLOCK_LEVELS)" | grep -Eqx '[0-9]+' || { echo "clock check: FAIL, no TAP_TABLE_CLOCK_LEVELS in $(FLOW_CONFIG)"; exit 1; }
check-clock: clock-offset-setting
	mkdir -p $(CHECK_DIR)
	CLOCK_CHECK_DEF=$(abspath $(FLOW_RESULTS))/4_1_tree.def $(CLOCK_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/check_clock_tree.log) || { grep FAIL $(CHECK_DIR)/check_clock_tree.log; exit 1; }
	grep -A 15 '^corner' $(CHECK_DIR)/check_clock_tree.log
	CLOCK_CHECK_DEF=$(abspath $(FLOW_RESULTS))/6_final.def CLOCK_CHECK_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef $(CLOCK_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/check_clock_final.log) || { grep FAIL $(CHECK_DIR)/check_clock_final.log; exit 1; }
	grep -A 20 '^corner' $(CHECK_DIR)/check_clock_final.log

# Utilization, hold-buffer share of the standard-cell area and SLVT share of the cells, on the final DEF.
# Utilization after routing is held to 65%, the ceiling kept for routability.
CELLS_CHECK_ENV = CELLS_CHECK_DEF=$(abspath $(FLOW_RESULTS))/6_final.def UTILIZATION_LIMIT=65
check-cells:
	mkdir -p $(CHECK_DIR)
	$(CELLS_CHECK_ENV) $(call run_layout_script,scripts/check_cells.tcl,$(CHECK_DIR)/check_cells.log) || { grep FAIL $(CHECK_DIR)/check_cells.log; exit 1; }
	grep -E '^(cells|utilization|hold|SLVT|check_cells)' $(CHECK_DIR)/check_cells.log

# Each check must reject its bad case: the floorplan check an XQ tap table facing west and reference banks
# 11 um from the YI table, the clock check a tap-table clock behind six extra buffers, the cell check a layout
# turned to SLVT and one whose hold buffers are renamed and upsized (with the utilization bound lifted, since
# the upsizing raises it too), the pin check a moved pin.
test-checks: test-pins-check clock-offset-setting
	mkdir -p $(CHECK_DIR)
	! FLOORPLAN_CASE=$(abspath tests/cases/tap_tables_facing_west.tcl) FLOORPLAN_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb \
	  $(FLOORPLAN_CHECK_ENV) $(call run_layout_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/bad_case.log)
	grep 'pins facing west' $(CHECK_DIR)/bad_case.log
	! FLOORPLAN_CASE=$(abspath tests/cases/bank_channel_narrow.tcl) FLOORPLAN_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb \
	  $(FLOORPLAN_CHECK_ENV) $(call run_layout_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/bad_channel_case.log)
	grep 'FAIL: u_tap_table_yi.u_ram and u_reference_bank_x.u_ram leave a .* under 12 um' $(CHECK_DIR)/bad_channel_case.log
	grep -q 'check_floorplan: FAIL, 1 faults' $(CHECK_DIR)/bad_channel_case.log
	! CLOCK_CASE=$(abspath tests/cases/clock_late_table.tcl) CLOCK_CHECK_DEF=$(abspath $(FLOW_RESULTS))/4_1_tree.def $(CLOCK_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_clock.tcl,$(CHECK_DIR)/bad_clock_case.log)
	grep '$(CLOCK_BAD_CASE_FAIL)' $(CHECK_DIR)/bad_clock_case.log
	! CELLS_CASE=$(abspath tests/cases/cells_all_slvt.tcl) $(CELLS_CHECK_ENV) \
	  $(call run_layout_script,scripts/check_cells.tcl,$(CHECK_DIR)/bad_cells_case.log)
	grep 'FAIL: SLVT cells' $(CHECK_DIR)/bad_cells_case.log
	! CELLS_CASE=$(abspath tests/cases/hold_buffers_renamed.tcl) $(CELLS_CHECK_ENV) UTILIZATION_LIMIT=100 \
	  $(call run_layout_script,scripts/check_cells.tcl,$(CHECK_DIR)/bad_hold_case.log)
	grep 'FAIL: hold buffers take' $(CHECK_DIR)/bad_hold_case.log
	grep -q 'check_cells: 1 failures' $(CHECK_DIR)/bad_hold_case.log

# PICTURE
# The final DEF, cells and macros only, drawn off screen at a resolution where cells show, then scaled down
PICTURE_OUT ?= doc/layout.png
picture:
	mkdir -p $(CHECK_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def \
	  PICTURE_PNG=$(abspath $(CHECK_DIR))/layout_full.png PICTURE_RESOLUTION=0.14 \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(CHECK_DIR)/picture.log 2>&1 || { tail -n 20 $(CHECK_DIR)/picture.log; exit 1; }
	convert $(CHECK_DIR)/layout_full.png -resize 600x600 -colors 64 $(PICTURE_OUT)
	ls -l $(PICTURE_OUT)

# The same view with the registers of each unit and the register-file region in colours of their own
unit-picture:
	mkdir -p $(CHECK_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def \
	  PICTURE_PNG=$(abspath $(CHECK_DIR))/layout_units_full.png PICTURE_RESOLUTION=0.14 \
	  openroad -exit -no_init scripts/unit_picture.tcl > $(CHECK_DIR)/unit_picture.log 2>&1 || { tail -n 20 $(CHECK_DIR)/unit_picture.log; exit 1; }
	convert $(CHECK_DIR)/layout_units_full.png -resize 600x600 -colors 64 doc/layout_units.png
	ls -l doc/layout_units.png

# EQUIVALENCE
# The synthesized netlist against the RTL
equivalence: $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call run_reference,$(EQ_DIR)/in,$(RTL_FILES))
	$(call prepare_equivalence,$(NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR))
	$(call run_equivalence,$(EQ_DIR))

# The final netlist, with its scan chains stitched, against the RTL, with scan shift held off
EQ_FINAL_DIR := $(BUILD)/equivalence_final
equivalence-final: $(FLOW_RESULTS)/6_final.v
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	$(call run_reference,$(EQ_FINAL_DIR)/in,$(RTL_FILES))
	$(call prepare_equivalence,$(FLOW_RESULTS)/6_final.v,$(SYNTH_DIR)/stages,$(EQ_FINAL_DIR))
	$(call run_equivalence,$(EQ_FINAL_DIR))

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(CHECK_DIR) $(EQ_DIR) $(EQ_FINAL_DIR)

include checks.mk
include tb/loop_latency.mk
include eco/eco.mk
include grade/grade.mk
include spare/spare.mk
include eco/insert.mk
include compact/compact.mk
include scripts/hold_count.mk
include gated/gated.mk
include two_clock/two_clock.mk
include grade_1333/grade_1333.mk
include tests/gated/gated_bench.mk
include tests/power/power.mk
include tests/two_clock/two_clock_bench.mk
include tests/grade_1333/retiming_bench.mk
include tests/grade_1333/aligned_bench.mk
include tests/grade_1333/baseline.mk
