include tools/layout_threads.mk

# HOLD-BUFFER COUNT
# The buffers that each hold-repair stage of a layout adds, found by comparing the databases saved before
# and after the stage, whatever their names. Those that stand in the final database are summed against its
# standard-cell area, which leaves out macros and fill, decap and tap cells as the cell check does.
HOLD_COUNT_RESULTS ?= $(FLOW_RESULTS)
HOLD_COUNT_FINAL ?= $(HOLD_COUNT_RESULTS)/6_final.odb
hold_count_folder = $(firstword $(subst /results/, ,$(HOLD_COUNT_RESULTS)/))
HOLD_COUNT_OUT ?= build/hold_count/$(subst /,_,$(lastword $(subst /build/, ,/$(hold_count_folder))))
HOLD_COUNT_LIMIT := 8
HOLD_COUNT_CASE ?=

# STAGES
# Each stage is NAME:BEFORE:AFTER. The flow repairs setup and hold after the clock tree, on the database
# that it saves as 4_1_tree.odb, and again at global route. The release 1.1 ECO adds its logic and repairs
# it in one script, and the spare stage of release 2.1 adds its spares and repairs hold on their scan
# links in one script, so each is counted from its starting database. The release 2.1 ECO adds no cell and
# is counted to show it.
hold_flow_stages = tree_repair:$(1)/4_1_tree.odb:$(1)/4_1_cts.odb route_repair:$(1)/4_cts.odb:$(1)/5_1_grt.odb

HOLD_RELEASES := 1.0 1.1 2.0 2.1-base 2.1 3.0 3.1 3.2 4.0
hold_results.1.0 = $(ECO_START_RESULTS)
hold_stages.1.0 = $(call hold_flow_stages,$(ECO_START_RESULTS))
hold_results.1.1 = $(ECO_FLOW_RESULTS)
hold_stages.1.1 = $(hold_stages.1.0) eco_capture:$(ECO_START_RESULTS)/6_final.odb:$(ECO_FLOW_RESULTS)/eco_placed.odb
hold_results.2.0 = $(GRADE_RESULTS)
hold_stages.2.0 = $(call hold_flow_stages,$(GRADE_RESULTS))
hold_results.2.1-base = $(SPARE_RESULTS)
hold_stages.2.1-base = $(hold_stages.2.0) spare_links:$(GRADE_RESULTS)/6_final.odb:$(SPARE_RESULTS)/spare_routed.odb
hold_results.2.1 = $(INSERT_RESULTS)
hold_stages.2.1 = $(hold_stages.2.1-base) eco_insert:$(SPARE_RESULTS)/6_final.odb:$(INSERT_RESULTS)/6_1_fill.odb
hold_results.3.0 = $(COMPACT_RESULTS)
hold_stages.3.0 = $(call hold_flow_stages,$(COMPACT_RESULTS))
# Release 3.1 also saves the database between the setup and hold passes after the tree (4_1_setup.odb), but
# its setup pass inserts hold buffers of its own, so the whole stage is counted as in the other releases.
hold_results.3.1 = $(GATED_RESULTS)
hold_stages.3.1 = $(call hold_flow_stages,$(GATED_RESULTS))
hold_results.3.2 = $(TWO_CLOCK_RESULTS)
hold_stages.3.2 = $(call hold_flow_stages,$(TWO_CLOCK_RESULTS))
hold_results.4.0 = $(GRADE_1333_RESULTS)
hold_stages.4.0 = $(call hold_flow_stages,$(GRADE_1333_RESULTS))

# A results folder of a release takes that release's stages, any other folder the flow's two.
hold_release_of = $(firstword $(foreach release,$(HOLD_RELEASES),$(if $(filter $(abspath $(1)),$(abspath $(hold_results.$(release)))),$(release))))
HOLD_COUNT_STAGES ?= $(or $(hold_stages.$(call hold_release_of,$(HOLD_COUNT_RESULTS))),$(call hold_flow_stages,$(HOLD_COUNT_RESULTS)))
hold_stage_name = $(word 1,$(subst :, ,$(1)))

# $(call hold_count_list,DATABASE,LIST) writes the instance list of one database (shell variables allowed)
hold_count_list = HOLD_COUNT_ODB=$(1) HOLD_COUNT_LIST=$(abspath $(HOLD_COUNT_OUT))/lists/$(2).txt \
	$(if $(HOLD_COUNT_CASE),HOLD_COUNT_CASE=$(abspath $(HOLD_COUNT_CASE))) \
	$(call run_layout_script_threads,scripts/hold_count.tcl,$(HOLD_COUNT_OUT)/lists/$(2).log,4) \
	|| { grep FAIL $(HOLD_COUNT_OUT)/lists/$(2).log || { echo "FAIL: no instance list of $(1)"; tail -n 5 $(HOLD_COUNT_OUT)/lists/$(2).log; }; exit 1; }

.PHONY: hold-count hold-count-releases test-hold-count
HOLD_COUNT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

hold-count:
	rm -rf $(HOLD_COUNT_OUT)/lists $(HOLD_COUNT_OUT)/hold_count.log && mkdir -p $(HOLD_COUNT_OUT)/lists
	$(call hold_count_list,$(HOLD_COUNT_FINAL),final)
	for stage in $(HOLD_COUNT_STAGES); do \
	  set -- $$(echo $$stage | tr : ' '); \
	  test $$# = 3 || { echo "FAIL: stage $$stage is not NAME:BEFORE:AFTER"; exit 1; }; \
	  $(call hold_count_list,$$2,$$1.before); \
	  $(call hold_count_list,$$3,$$1.after); \
	done
	python3 scripts/hold_count.py --final $(HOLD_COUNT_OUT)/lists/final.txt --limit $(HOLD_COUNT_LIMIT) --out $(HOLD_COUNT_OUT) \
	  $(foreach stage,$(HOLD_COUNT_STAGES),--stage $(call hold_stage_name,$(stage)) \
	    $(HOLD_COUNT_OUT)/lists/$(call hold_stage_name,$(stage)).before.txt $(HOLD_COUNT_OUT)/lists/$(call hold_stage_name,$(stage)).after.txt) \
	  > $(HOLD_COUNT_OUT)/hold_count.log 2>&1; status=$$?; cat $(HOLD_COUNT_OUT)/hold_count.log; exit $$status

# Every release's layout in turn, each into a folder of its own, then their shares side by side
HOLD_RELEASES_OUT := build/hold_count/releases
hold-count-releases:
	mkdir -p $(HOLD_RELEASES_OUT)
	status=0; \
	$(foreach release,$(HOLD_RELEASES),$(HOLD_COUNT_MAKE) hold-count HOLD_COUNT_RESULTS=$(hold_results.$(release)) \
	  HOLD_COUNT_OUT=$(HOLD_RELEASES_OUT)/$(release) > $(HOLD_RELEASES_OUT)/$(release).log 2>&1 \
	  || { status=1; grep FAIL $(HOLD_RELEASES_OUT)/$(release).log; };) \
	for release in $(HOLD_RELEASES); do \
	  echo "$$release: $$(grep -s '^buffers added by the hold-repair stages' $(HOLD_RELEASES_OUT)/$$release/hold_count.log || echo FAIL)"; \
	done; \
	exit $$status

# BAD CASES
# The hold and scan-link buffers renamed and upsized must be counted as before, the same buffers made
# BUFx16f must take the share past 8%, and a stage database that a release never saved and an instance list
# cut short must each fail.
HOLD_TEST_OUT = $(HOLD_COUNT_OUT)_bad_cases
hold_count_figure = sed -n 's/^buffers added by the hold-repair stages \([0-9]*\), \([0-9.]*\) um2.*/\$(1)/p' $(2)
test-hold-count:
	rm -rf $(HOLD_TEST_OUT) && mkdir -p $(HOLD_TEST_OUT)
	$(HOLD_COUNT_MAKE) hold-count > $(HOLD_TEST_OUT)/layout.log 2>&1 || { grep FAIL $(HOLD_TEST_OUT)/layout.log; exit 1; }
	$(HOLD_COUNT_MAKE) hold-count HOLD_COUNT_OUT=$(HOLD_TEST_OUT)/disguised HOLD_COUNT_CASE=tests/cases/hold_buffers_disguised.tcl \
	  > $(HOLD_TEST_OUT)/disguised.log 2>&1 || { grep FAIL $(HOLD_TEST_OUT)/disguised.log; exit 1; }
	! grep -Eq '^(hold|spare_link_)' $(HOLD_TEST_OUT)/disguised/counted.txt
	test "$$($(call hold_count_figure,1,$(HOLD_TEST_OUT)/disguised/hold_count.log))" = "$$($(call hold_count_figure,1,$(HOLD_COUNT_OUT)/hold_count.log))"
	awk -v real="$$($(call hold_count_figure,2,$(HOLD_COUNT_OUT)/hold_count.log))" \
	  -v case="$$($(call hold_count_figure,2,$(HOLD_TEST_OUT)/disguised/hold_count.log))" 'BEGIN { exit !(case > real) }'
	! $(HOLD_COUNT_MAKE) hold-count HOLD_COUNT_OUT=$(HOLD_TEST_OUT)/oversized \
	  HOLD_COUNT_CASE=tests/cases/hold_buffers_oversized.tcl > $(HOLD_TEST_OUT)/oversized.log 2>&1
	grep 'FAIL: buffers added by the hold-repair stages take' $(HOLD_TEST_OUT)/oversized.log
	! $(HOLD_COUNT_MAKE) hold-count HOLD_COUNT_OUT=$(HOLD_TEST_OUT)/missing \
	  HOLD_COUNT_STAGES="$$(sed -e '/^#/d' -e 's|RESULTS|$(HOLD_COUNT_RESULTS)|g' tests/cases/hold_stage_unsaved.txt | tr '\n' ' ')" \
	  > $(HOLD_TEST_OUT)/missing.log 2>&1
	grep 'FAIL: no database .*4_1_hold.odb' $(HOLD_TEST_OUT)/missing.log
	! python3 scripts/hold_count.py --final tests/cases/hold_list_cut_short.txt --limit $(HOLD_COUNT_LIMIT) --out $(HOLD_TEST_OUT)/cut_short \
	  --stage tree_repair $(HOLD_COUNT_OUT)/lists/tree_repair.before.txt $(HOLD_COUNT_OUT)/lists/tree_repair.after.txt \
	  > $(HOLD_TEST_OUT)/cut_short.log 2>&1
	grep 'FAIL: .*cut short' $(HOLD_TEST_OUT)/cut_short.log
	@echo "hold count: disguised buffers counted as $$($(call hold_count_figure,1,$(HOLD_TEST_OUT)/disguised/hold_count.log)), oversized, unsaved stage and cut list rejected"
