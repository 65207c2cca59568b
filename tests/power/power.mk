# POWER WINDOW AND MACRO CLOCK EDGES
# The sign-off simulates the bench in Verilator, whose draw of the clk_apb offset differs from the
# simulator's at the same seed, so POWER_VERILATOR=1 also runs the default seed there as the sign-off does.
POWER_BUILD ?= build/power
POWER_CONFIG := signoff/$(DESIGN)_1200_compact_traffic.toml
POWER_FROM_NS = $(shell sed -n 's/^from_ns *= *\([0-9.]*\).*/\1/p' $(POWER_CONFIG))
POWER_PERIOD := 0.833
POWER_SEEDS := 1 2 3 4 5 6
POWER_EDGE_RUNS := test=workload test=slips test=training test=capture
POWER_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_LOAD_MONITOR := tests/power/table_load_monitor.sv
POWER_EDGE_COUNTER := tests/power/macro_edge_counter.sv
POWER_VERILATOR ?= 0

# $(call power_files,SOURCE,MONITORS) with the RTL as a shell pattern, since the copy may not exist when make
# reads this file
power_files = $(MACRO_MODELS) $(1)/rtl/*.sv $(1)/model/sawfish_tr_model_pkg.sv $(1)/tb/sawfish_tr_tb_pkg.sv \
	$(1)/tb/sawfish_tr_tb.sv $(2)
power_options = -I$(1)/tb -I$(1)/model -v $(POWER_CELL_MODELS)

# $(call power_plusargs,RUN) for a run named as the sign-off names it (test=slips,seed=2), also from a shell
# variable. The window goes only to the workload, whose single load the check is written for.
power_plusargs = +$$(echo $(1) | sed 's/,/ +/g') \
	$$(echo $(1) | grep -q '^test=workload' && echo +power_from_ns=$(POWER_FROM_NS)) +period_ns=$(POWER_PERIOD)

POWER_MONITORS_insert := $(POWER_LOAD_MONITOR)
POWER_MONITORS_gated := $(POWER_LOAD_MONITOR) $(POWER_EDGE_COUNTER)
POWER_MONITORS_two_clock := $(POWER_LOAD_MONITOR)
POWER_WINDOW_RELEASES := insert gated two_clock
POWER_VERILATOR_NEEDS := $(if $(filter 1,$(POWER_VERILATOR)),$(foreach release,$(POWER_WINDOW_RELEASES),$(POWER_BUILD)/verilator/$(release)/bench))

.PHONY: power-window test-power-window table-edges

# The tests' main initial block becomes one coroutine of about 20 MB of C++, which was still compiling after
# 45 minutes at the default optimization, so the build takes -O1 as the sign-off's own does.
$(POWER_BUILD)/verilator/%/bench: build/%/source/.applied $(POWER_LOAD_MONITOR) $(POWER_EDGE_COUNTER)
	mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --output-split-cfuncs 1000 --output-groups 4 -j 4 \
	  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(@D) -o bench --top-module sawfish_tr_tb $(call power_options,build/$*/source) \
	  $(call power_files,build/$*/source,$(POWER_MONITORS_$*)) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# SEEDS AND RELEASES
# Every run must pass the window check, and the default seed must give the same load end on every release.
power-window: $(INSERT_SOURCE)/.applied $(GATED_SOURCE)/.applied $(TWO_CLOCK_SOURCE)/.applied $(POWER_VERILATOR_NEEDS)
	mkdir -p $(POWER_BUILD)/window
	test -n "$(POWER_FROM_NS)" || { echo "no from_ns in $(POWER_CONFIG)"; exit 1; }
	for release in $(POWER_WINDOW_RELEASES); do \
	  for seed in $(POWER_SEEDS); do \
	    log=$(POWER_BUILD)/window/$$release.seed$$seed.log; \
	    $(call run_simulation,sawfish_tr_tb,$(call power_files,build/$$release/source,$(POWER_LOAD_MONITOR)),$(call power_options,build/$$release/source) $(call power_plusargs,test=workload) +seed=$$seed,$$log); \
	    grep -q 'POWER WINDOW CHECK PASS' $$log || { tail -n 5 $$log; exit 1; }; \
	    echo "$$release seed $$seed: $$(grep -h '^TABLE LOAD\|^TRAFFIC' $$log | tr '\n' ' ')"; \
	  done; \
	  grep -h '^TABLE LOAD\|^TRAFFIC\|^RUN END' $(POWER_BUILD)/window/$$release.seed1.log > $(POWER_BUILD)/window/$$release.seed1.times; \
	done
	for release in $(POWER_WINDOW_RELEASES); do cmp $(POWER_BUILD)/window/insert.seed1.times $(POWER_BUILD)/window/$$release.seed1.times || exit 1; done
	if [ "$(POWER_VERILATOR)" = 1 ]; then \
	  for release in $(POWER_WINDOW_RELEASES); do \
	    log=$(POWER_BUILD)/verilator/$$release/workload.log; \
	    $(POWER_BUILD)/verilator/$$release/bench +verilator+seed+1 $(call power_plusargs,test=workload) > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	    grep -q 'POWER WINDOW CHECK PASS' $$log || { tail -n 5 $$log; exit 1; }; \
	    echo "$$release as the sign-off runs it: $$(grep -h '^TABLE LOAD\|^TRAFFIC\|^RUN END' $$log | tr '\n' ' ')"; \
	    grep -h '^TABLE LOAD\|^TRAFFIC\|^RUN END' $$log > $(POWER_BUILD)/verilator/$$release/workload.times; \
	  done; \
	  for release in $(POWER_WINDOW_RELEASES); do \
	    cmp $(POWER_BUILD)/verilator/insert/workload.times $(POWER_BUILD)/verilator/$$release/workload.times || exit 1; \
	  done; \
	fi

# A window that opens inside the load must fail.
test-power-window: $(INSERT_SOURCE)/.applied
	mkdir -p $(POWER_BUILD)/window
	! $(call run_simulation,sawfish_tr_tb,$(call power_files,$(INSERT_SOURCE),$(POWER_LOAD_MONITOR)),$(call power_options,$(INSERT_SOURCE)) +test=workload $$(cat tests/cases/power_window_inside_load.args) +period_ns=$(POWER_PERIOD),$(POWER_BUILD)/window/bad_case.log)
	grep -m 1 'POWER WINDOW CHECK FAIL: .* table write edges after the window start' $(POWER_BUILD)/window/bad_case.log
	@echo "the power-window check fails on its bad case"

# GATE EDGES ON THE RELEASE 3.1 RTL
table-edges: $(GATED_SOURCE)/.applied $(if $(filter 1,$(POWER_VERILATOR)),$(POWER_BUILD)/verilator/gated/bench)
	mkdir -p $(POWER_BUILD)/edges
	test -n "$(POWER_FROM_NS)" || { echo "no from_ns in $(POWER_CONFIG)"; exit 1; }
	: > $(POWER_BUILD)/edges/summary.txt
	for run in $(POWER_EDGE_RUNS); do \
	  log=$(POWER_BUILD)/edges/$$run.log; \
	  $(call run_simulation,sawfish_tr_tb,$(call power_files,$(GATED_SOURCE),$(POWER_EDGE_COUNTER)),$(call power_options,$(GATED_SOURCE)) $(call power_plusargs,$$run),$$log); \
	  grep -q 'BENCH PASS' $$log && grep -q '^MACRO' $$log || { tail -n 5 $$log; exit 1; }; \
	  { echo "== $$run"; grep -h '^SEGMENT\|^WINDOW\|^MACRO' $$log; } >> $(POWER_BUILD)/edges/summary.txt; \
	done
	cat $(POWER_BUILD)/edges/summary.txt
	if [ "$(POWER_VERILATOR)" = 1 ]; then \
	  : > $(POWER_BUILD)/edges/summary_verilator.txt; \
	  for run in $(POWER_EDGE_RUNS); do \
	    log=$(POWER_BUILD)/verilator/gated/$$run.log; \
	    $(POWER_BUILD)/verilator/gated/bench +verilator+seed+1 $(call power_plusargs,$$run) > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	    grep -q 'BENCH PASS' $$log && grep -q '^MACRO' $$log || { tail -n 5 $$log; exit 1; }; \
	    { echo "== $$run, as the sign-off runs it"; grep -h '^SEGMENT\|^WINDOW\|^MACRO' $$log; } \
	      >> $(POWER_BUILD)/edges/summary_verilator.txt; \
	  done; \
	  cat $(POWER_BUILD)/edges/summary_verilator.txt; \
	fi

# POWER OF OTHER RUNS
# Power-only runs of the sign-off on releases 3.0 and 3.1 with another [power] table: the whole workload, and
# the training and capture runs, where the banks and buffers work. Each configuration is the release's own
# with its [power] table replaced, written into the build folder.
POWER_RUNS := gated:whole:test=workload gated:training:test=training gated:capture:test=capture \
	two_clock:whole:test=workload two_clock:training:test=training two_clock:capture:test=capture \
	compact:training:test=training compact:capture:test=capture
power_config_of = signoff/$(DESIGN)_1200_$(1).toml
.PHONY: power-runs
power-runs: $(INSERT_SOURCE)/.applied $(GATED_SOURCE)/.applied
	mkdir -p $(POWER_BUILD)/runs
	for entry in $(POWER_RUNS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  config=$(POWER_BUILD)/runs/$$1_$$2.toml; \
	  awk '/^\[power\]/ { skip = 1; next } /^\[/ { skip = 0 } !skip' signoff/$(DESIGN)_1200_$$1.toml > $$config; \
	  printf '\n[power]\nworkload = "%s"\n' "$$3" >> $$config; \
	  signoff run $$config --only power --out $(POWER_BUILD)/runs/$$1_$$2 > $(POWER_BUILD)/runs/$$1_$$2.log 2>&1 \
	    || { tail -n 5 $(POWER_BUILD)/runs/$$1_$$2.log; exit 1; }; \
	  echo "$$1 $$2: $$(grep -o 'power_mw=[0-9.]*' $(POWER_BUILD)/runs/$$1_$$2.log)"; \
	done
