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
	$(COMPACT_MAKE) layout

# TRIALS
# Placement on the compact outline without spares, then a global route of the placed database with the
# flow's layer reserve, read with its congestion map and the worst paths at SS before anything else is built.
# COMPACT_TRIAL_SETTINGS passes an attempt's settings to the flow.
COMPACT_TRIAL_BUILD ?= build/compact_trial
COMPACT_TRIAL_SETTINGS ?=
COMPACT_TRIAL_RESULTS = $(COMPACT_TRIAL_BUILD)/results/asap7/$(DESIGN)/base
COMPACT_TRIAL_ROUTE = $(COMPACT_TRIAL_BUILD)/grt
MACRO_LEFS = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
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
	  --log $(COMPACT_TRIAL_ROUTE)/route_trial.log --report $(COMPACT_TRIAL_ROUTE)/congestion.rpt $(addprefix --lef ,$(MACRO_LEFS)) --image $(COMPACT_TRIAL_ROUTE)/congestion.ppm \
	  > $(COMPACT_TRIAL_ROUTE)/congestion_map.txt
	cat $(COMPACT_TRIAL_ROUTE)/congestion_map.txt
