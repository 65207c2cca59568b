DESIGN := sawfish_tr
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_SDC := constraints/$(DESIGN).flow.sdc
FLOW_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
FLOW_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
CHECK_DIR := $(BUILD)/checks
EQ_DIR := $(BUILD)/equivalence

# Weak cells as in the platform, scan flops (placed only by the swap), and the Q-output flops without a scan twin
FLOW_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

.PHONY: synth floorplan place eqcheck ci-flow check-floorplan test-checks clean-flow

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

# The floorplan check must reject a floorplan whose XQ tap table faces west.
test-checks:
	mkdir -p $(CHECK_DIR)
	! FLOORPLAN_CASE=$(abspath tests/cases/tap_tables_facing_west.tcl) FLOORPLAN_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb \
	  $(FLOORPLAN_CHECK_ENV) $(call run_layout_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/bad_case.log)
	grep 'pins facing west' $(CHECK_DIR)/bad_case.log

# EQUIVALENCE
# The synthesized netlist against the RTL
eqcheck: $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call run_reference,$(EQ_DIR)/in,$(RTL_FILES))
	$(call prepare_equivalence,$(NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR))
	$(call run_equivalence,$(EQ_DIR))

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(CHECK_DIR) $(EQ_DIR)
