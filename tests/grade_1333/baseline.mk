# RELEASE 4.0 BASELINE
# Release 3.2's RTL under every locked bench at the grade's simulated clk_core period, before any retiming,
# in the simulator and in Verilator. A failed run is listed in the summary, and the runs after it go on.
GRADE_1333_BASELINE_SOURCE ?= $(TWO_CLOCK_SOURCE)
GRADE_1333_BASELINE_PERIOD ?= 0.749
GRADE_1333_BASELINE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
GRADE_1333_BASELINE_SIMULATORS ?= simulator verilator
GRADE_1333_BASELINE_BUILD := build/grade_1333_baseline
GRADE_1333_BASELINE_TAG = $(subst /,_,$(GRADE_1333_BASELINE_SOURCE))
GRADE_1333_BASELINE_VERILATOR = $(GRADE_1333_BASELINE_BUILD)/$(GRADE_1333_BASELINE_TAG)/verilator
GRADE_1333_BASELINE_RUNS = $(GRADE_1333_BASELINE_BUILD)/$(GRADE_1333_BASELINE_TAG)/period_$(GRADE_1333_BASELINE_PERIOD)

# A run that is still going after this many seconds fails. The insert-count saturation takes about a
# minute in the simulator, every other run a few seconds.
GRADE_1333_BASELINE_TIMEOUT ?= 1200
GRADE_1333_BASELINE_LIMIT = timeout $(GRADE_1333_BASELINE_TIMEOUT)

# BENCHES
# Each bench has a top, a file list, options, its tests and the seeds that it runs.
GRADE_1333_BASELINE_RTL = $(sort $(wildcard $(GRADE_1333_BASELINE_SOURCE)/rtl/*.sv))
GRADE_1333_BASELINE_MODEL = $(GRADE_1333_BASELINE_SOURCE)/model/sawfish_tr_model_pkg.sv
GRADE_1333_BASELINE_TB = $(GRADE_1333_BASELINE_SOURCE)/tb
GRADE_1333_BASELINE_CELLS = -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GRADE_1333_BASELINE_BENCHES := bench saturation crossing gated readout loop_latency

GRADE_1333_BASELINE_TOP_bench := sawfish_tr_tb
GRADE_1333_BASELINE_FILES_bench = $(MACRO_MODELS) $(GRADE_1333_BASELINE_RTL) $(GRADE_1333_BASELINE_MODEL) \
	$(GRADE_1333_BASELINE_TB)/sawfish_tr_tb_pkg.sv $(GRADE_1333_BASELINE_TB)/sawfish_tr_tb.sv
GRADE_1333_BASELINE_OPTIONS_bench = -I$(GRADE_1333_BASELINE_TB) $(GRADE_1333_BASELINE_CELLS)
GRADE_1333_BASELINE_TESTS_bench := workload slips gaps tables training capture reset_core reset_apb reset_both \
	apb_errors aligned_capture aligned_meet
GRADE_1333_BASELINE_SEEDS_bench = $(GRADE_1333_BASELINE_SEEDS)

# The saturation run is the sign-off's extra bench of the same top and files, so it shares their build.
GRADE_1333_BASELINE_TOP_saturation := sawfish_tr_tb
GRADE_1333_BASELINE_FILES_saturation = $(GRADE_1333_BASELINE_FILES_bench)
GRADE_1333_BASELINE_OPTIONS_saturation = $(GRADE_1333_BASELINE_OPTIONS_bench)
GRADE_1333_BASELINE_TESTS_saturation := slip_saturation
GRADE_1333_BASELINE_SEEDS_saturation = $(GRADE_1333_BASELINE_SEEDS)
GRADE_1333_BASELINE_BINARY_saturation := bench

GRADE_1333_BASELINE_TOP_crossing := sawfish_tr_tb
GRADE_1333_BASELINE_FILES_crossing = $(MACRO_MODELS) $(GRADE_1333_BASELINE_RTL) $(GRADE_1333_BASELINE_MODEL) \
	$(GRADE_1333_BASELINE_TB)/sawfish_tr_tb_pkg.sv $(GRADE_1333_BASELINE_TB)/capture_port_probe.sv \
	$(GRADE_1333_BASELINE_TB)/sawfish_tr_tb.sv
GRADE_1333_BASELINE_OPTIONS_crossing = $(GRADE_1333_BASELINE_OPTIONS_bench)
GRADE_1333_BASELINE_TESTS_crossing = $(TWO_CLOCK_BENCH_TESTS)
GRADE_1333_BASELINE_SEEDS_crossing = $(GRADE_1333_BASELINE_SEEDS)

# Release 3.1's extra bench, copied and patched as make two-clock-gated-bench does, in a folder of its own
GRADE_1333_BASELINE_GATED = $(GRADE_1333_BASELINE_BUILD)/gated_bench
GRADE_1333_BASELINE_TOP_gated := sawfish_tr_gated_tb
GRADE_1333_BASELINE_FILES_gated = $(MACRO_MODELS) $(GRADE_1333_BASELINE_RTL) $(GRADE_1333_BASELINE_MODEL) \
	$(GRADE_1333_BASELINE_TB)/sawfish_tr_tb_pkg.sv $(GRADE_1333_BASELINE_GATED)/gated_probe.sv \
	$(GRADE_1333_BASELINE_GATED)/sawfish_tr_gated_tb.sv
GRADE_1333_BASELINE_OPTIONS_gated = -I$(GRADE_1333_BASELINE_GATED) $(GRADE_1333_BASELINE_CELLS)
GRADE_1333_BASELINE_TESTS_gated = $(GATED_BENCH_TESTS)
GRADE_1333_BASELINE_SEEDS_gated = $(GRADE_1333_BASELINE_SEEDS)

# The read-out bench fixes clk_core at 0.833 ns in a localparam and reads no plusarg, so it runs from a copy
# with the period set in that line. Its samples come from the simulator's own seed, so one run stands for
# every seed.
GRADE_1333_BASELINE_READOUT = $(GRADE_1333_BASELINE_BUILD)/readout_$(GRADE_1333_BASELINE_PERIOD)
GRADE_1333_BASELINE_TOP_readout := readout_tb
GRADE_1333_BASELINE_FILES_readout = $(MACRO_MODELS) $(GRADE_1333_BASELINE_RTL) $(GRADE_1333_BASELINE_READOUT)/readout_tb.sv
GRADE_1333_BASELINE_OPTIONS_readout = $(GRADE_1333_BASELINE_CELLS)
GRADE_1333_BASELINE_TESTS_readout := readout
GRADE_1333_BASELINE_SEEDS_readout := 1
GRADE_1333_BASELINE_BINARY_readout := readout_$(GRADE_1333_BASELINE_PERIOD)

# The loop-latency check's runs, each at every seed
GRADE_1333_BASELINE_TOP_loop_latency := sawfish_tr_tb
GRADE_1333_BASELINE_FILES_loop_latency = $(MACRO_MODELS) $(GRADE_1333_BASELINE_RTL) $(GRADE_1333_BASELINE_MODEL) \
	$(GRADE_1333_BASELINE_TB)/sawfish_tr_tb_pkg.sv $(GRADE_1333_BASELINE_TB)/sawfish_tr_tb.sv tb/loop_latency_check.sv
GRADE_1333_BASELINE_OPTIONS_loop_latency = -I$(GRADE_1333_BASELINE_TB) -I$(GRADE_1333_BASELINE_SOURCE)/model $(GRADE_1333_BASELINE_CELLS)
GRADE_1333_BASELINE_TESTS_loop_latency = $(foreach run,$(LOOP_LATENCY_RUNS),$(patsubst test=%,%,$(firstword $(subst $(comma), ,$(run)))))
GRADE_1333_BASELINE_SEEDS_loop_latency = $(GRADE_1333_BASELINE_SEEDS)

# The grade's retiming bench, which reads its tests from tests/grade_1333
GRADE_1333_BASELINE_TOP_retiming := sawfish_tr_retiming_tb
GRADE_1333_BASELINE_FILES_retiming = $(MACRO_MODELS) $(GRADE_1333_BASELINE_RTL) $(GRADE_1333_BASELINE_MODEL) \
	$(GRADE_1333_BASELINE_TB)/sawfish_tr_tb_pkg.sv $(GRADE_1333_BENCH_FILES)
GRADE_1333_BASELINE_OPTIONS_retiming = -Itests/grade_1333 $(GRADE_1333_BASELINE_CELLS)
GRADE_1333_BASELINE_TESTS_retiming = $(GRADE_1333_BENCH_TESTS)
GRADE_1333_BASELINE_SEEDS_retiming = $(GRADE_1333_BASELINE_SEEDS)

GRADE_1333_BASELINE_BINARY = $(or $(GRADE_1333_BASELINE_BINARY_$(1)),$(1))

# VERDICTS
# Every run fails on a nonzero exit, a timeout or a failed check. The bench, the saturation run, the crossing
# tests and release 3.1's extra bench pass on a last line of BENCH PASS, Verilator's closing report aside.
# The loop-latency runs also need the check's own pass line, and the read-out its figure.
GRADE_1333_BASELINE_FAILED_LINE := CHECK FAIL|BENCH FAIL|%Error|Assertion failed
GRADE_1333_BASELINE_LAST_PASS = [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]
GRADE_1333_BASELINE_PASS_bench = $(GRADE_1333_BASELINE_LAST_PASS)
GRADE_1333_BASELINE_PASS_saturation = $(GRADE_1333_BASELINE_LAST_PASS)
GRADE_1333_BASELINE_PASS_crossing = $(GRADE_1333_BASELINE_LAST_PASS)
GRADE_1333_BASELINE_PASS_gated = $(GRADE_1333_BASELINE_LAST_PASS)
GRADE_1333_BASELINE_PASS_retiming = $(GRADE_1333_BASELINE_LAST_PASS)
GRADE_1333_BASELINE_PASS_readout = grep -q '^FIGURE readout_cycles' $$log
GRADE_1333_BASELINE_PASS_loop_latency = grep -qx 'BENCH PASS' $$log && grep -q 'LOOP LATENCY CHECK PASS' $$log

# $(call grade_1333_baseline_run,SIMULATOR,BENCH,TEST,SEED) runs one test and adds its row to the summary.
# The simulator's macro stops its shell on a failure, so it runs in a shell of its own under the time limit.
GRADE_1333_BASELINE_LOG = $(GRADE_1333_BASELINE_RUNS)/$(1)/$(2)/$(3).seed$(4).log
GRADE_1333_BASELINE_PLUSARGS = +test=$(1) +seed=$(2) +period_ns=$(GRADE_1333_BASELINE_PERIOD)

define grade_1333_baseline_run
	@log=$(call GRADE_1333_BASELINE_LOG,$(1),$(2),$(3),$(4)); \
	begin=$$(date +%s%3N); \
	if [ $(1) = verilator ]; then \
	  $(GRADE_1333_BASELINE_LIMIT) $(GRADE_1333_BASELINE_VERILATOR)/$(call GRADE_1333_BASELINE_BINARY,$(2))/bench \
	    $(call GRADE_1333_BASELINE_PLUSARGS,$(3),$(4)) > $$log 2>&1; \
	else \
	  $(GRADE_1333_BASELINE_LIMIT) sh -c '$(call run_simulation,$(GRADE_1333_BASELINE_TOP_$(2)),$(GRADE_1333_BASELINE_FILES_$(2)),$(GRADE_1333_BASELINE_OPTIONS_$(2)) $(call GRADE_1333_BASELINE_PLUSARGS,$(3),$(4)),$(call GRADE_1333_BASELINE_LOG,$(1),$(2),$(3),$(4)))' > /dev/null; \
	fi; \
	status=$$?; \
	seconds=$$(awk -v ms=$$(( $$(date +%s%3N) - begin )) 'BEGIN { printf "%.1f", ms / 1000 }'); \
	if [ $$status = 0 ] && ! grep -Eq '$(GRADE_1333_BASELINE_FAILED_LINE)' $$log && $(GRADE_1333_BASELINE_PASS_$(2)); then verdict=pass; \
	else verdict=FAIL; fi; \
	figures=$$(grep -h '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ';' -); \
	printf '%-13s %-17s %4s %-9s %-4s %7s  %s\n' $(2) $(3) $(4) $(1) $$verdict $$seconds "$$figures" | tee -a $(GRADE_1333_BASELINE_RUNS)/summary.txt; \
	if [ $$verdict = FAIL ]; then \
	  reason=$$(grep -m 1 -E '$(GRADE_1333_BASELINE_FAILED_LINE)' $$log || true); \
	  if [ $$status = 124 ]; then reason="timed out after $(GRADE_1333_BASELINE_TIMEOUT) s"; fi; \
	  if [ -z "$$reason" ]; then reason="exit $$status, last line: $$(grep -v '^- ' $$log | tail -n 1)"; fi; \
	  echo "$(2) $(3) seed $(4) $(1): $$reason" | tee -a $(GRADE_1333_BASELINE_RUNS)/failures.txt; \
	fi

endef

# VERILATOR BUILDS
# One build for each top and file list, reused by every test and seed. Most of a build is spent on one file
# (the bench's main initial block, about 36 MB of C++), so benches built side by side with one job each
# finish sooner than one after another with three. The build takes -O1, as the sign-off's own does,
# because that file was still compiling after 45 minutes at the default optimization.
GRADE_1333_BASELINE_VERILATOR_JOBS ?= 3
GRADE_1333_BASELINE_BUILT ?= bench crossing gated readout_$(GRADE_1333_BASELINE_PERIOD) loop_latency
GRADE_1333_BASELINE_BINARIES = $(foreach bench,$(GRADE_1333_BASELINE_BUILT),$(GRADE_1333_BASELINE_VERILATOR)/$(bench)/bench)

# $(call grade_1333_baseline_build,BENCH,BINARY) defines the rule of one bench's Verilator build
define grade_1333_baseline_build
$(GRADE_1333_BASELINE_VERILATOR)/$(2)/bench: $(GRADE_1333_BASELINE_FILES_$(1))
	mkdir -p $$(@D)
	start=$$$$(date +%s); \
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --output-split-cfuncs 1000 --output-groups 4 \
	  -j $(GRADE_1333_BASELINE_VERILATOR_JOBS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $$(@D) -o bench --top-module $(GRADE_1333_BASELINE_TOP_$(1)) $(GRADE_1333_BASELINE_OPTIONS_$(1)) \
	  $(GRADE_1333_BASELINE_FILES_$(1)) > $$(@D)/build.log 2>&1 \
	  || { tail -n 20 $$(@D)/build.log; exit 1; }; \
	echo "$(2) built in $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/build_time.txt
endef

$(eval $(call grade_1333_baseline_build,bench,bench))
$(eval $(call grade_1333_baseline_build,crossing,crossing))
$(eval $(call grade_1333_baseline_build,gated,gated))
$(eval $(call grade_1333_baseline_build,readout,readout_$(GRADE_1333_BASELINE_PERIOD)))
$(eval $(call grade_1333_baseline_build,loop_latency,loop_latency))
$(eval $(call grade_1333_baseline_build,retiming,retiming))

# COPIES
$(GRADE_1333_BASELINE_GATED)/.applied: $(GATED_BENCH_FILES) tests/gated/gated_tests.svh $(TWO_CLOCK_GATED_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp tests/gated/gated_probe.sv tests/gated/gated_tests.svh tests/gated/sawfish_tr_gated_tb.sv $(@D)/
	patch -s -d $(@D) -p1 --no-backup-if-mismatch < $(TWO_CLOCK_GATED_PATCH)
	touch $@

$(GRADE_1333_BASELINE_GATED)/gated_probe.sv $(GRADE_1333_BASELINE_GATED)/sawfish_tr_gated_tb.sv: $(GRADE_1333_BASELINE_GATED)/.applied

$(GRADE_1333_BASELINE_READOUT)/readout_tb.sv: tests/two_clock/readout_tb.sv
	mkdir -p $(@D)
	sed 's/^\(  localparam real CORE_PERIOD = \)0\.833;$$/\1$(GRADE_1333_BASELINE_PERIOD);/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { rm -f $@; echo "readout_tb.sv: no CORE_PERIOD line to set"; exit 1; }

# Release 3.2's source with the grade's corrected aligned tests, for their runs on release 3.2's RTL
GRADE_1333_CORRECTED_32 := $(GRADE_1333_BASELINE_BUILD)/corrected_3_2
.PHONY: grade-1333-corrected-3-2-source
grade-1333-corrected-3-2-source: $(GRADE_1333_CORRECTED_32)/.applied
$(GRADE_1333_CORRECTED_32)/.applied: $(TWO_CLOCK_SOURCE)/.applied $(GRADE_1333_BENCH_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(TWO_CLOCK_SOURCE)/rtl $(TWO_CLOCK_SOURCE)/model $(TWO_CLOCK_SOURCE)/tb $(@D)/
	$(call apply_patch,$(@D),$(GRADE_1333_BENCH_PATCH))
	touch $@

# RUNS
.PHONY: grade-1333-baseline grade-1333-baseline-builds

grade-1333-baseline-builds: $(if $(filter verilator,$(GRADE_1333_BASELINE_SIMULATORS)),$(GRADE_1333_BASELINE_BINARIES))

grade-1333-baseline: $(GRADE_1333_BASELINE_GATED)/.applied \
	$(if $(filter readout,$(GRADE_1333_BASELINE_BENCHES)),$(GRADE_1333_BASELINE_READOUT)/readout_tb.sv) grade-1333-baseline-builds
	@test -f $(GRADE_1333_BASELINE_TB)/sawfish_tr_tb.sv || { echo "grade 1333 baseline: FAIL, no source in $(GRADE_1333_BASELINE_SOURCE)"; exit 1; }
	@rm -rf $(GRADE_1333_BASELINE_RUNS) && mkdir -p $(foreach simulator,$(GRADE_1333_BASELINE_SIMULATORS),$(foreach bench,$(GRADE_1333_BASELINE_BENCHES),$(GRADE_1333_BASELINE_RUNS)/$(simulator)/$(bench)))
	@touch $(GRADE_1333_BASELINE_RUNS)/failures.txt
	@printf '%-13s %-17s %4s %-9s %-4s %7s  %s\n' bench test seed simulator verdict seconds figures | tee $(GRADE_1333_BASELINE_RUNS)/summary.txt
	$(foreach simulator,$(GRADE_1333_BASELINE_SIMULATORS),$(foreach bench,$(GRADE_1333_BASELINE_BENCHES),$(foreach test,$(GRADE_1333_BASELINE_TESTS_$(bench)),$(foreach seed,$(GRADE_1333_BASELINE_SEEDS_$(bench)),$(call grade_1333_baseline_run,$(simulator),$(bench),$(test),$(seed))))))
	@printf '%-13s %-9s %5s %5s %5s %9s\n' bench simulator runs pass FAIL seconds > $(GRADE_1333_BASELINE_RUNS)/counts.txt
	@awk 'NR > 1 { key = $$1 " " $$4; runs[key]++; if ($$5 == "pass") passed[key]++; seconds[key] += $$6 } \
	  END { for (key in runs) { split(key, part, " "); \
	          printf "%-13s %-9s %5d %5d %5d %9.1f\n", part[1], part[2], runs[key], passed[key], runs[key] - passed[key], seconds[key] } }' \
	  $(GRADE_1333_BASELINE_RUNS)/summary.txt | sort >> $(GRADE_1333_BASELINE_RUNS)/counts.txt
	@cat $(GRADE_1333_BASELINE_RUNS)/counts.txt
	@cat $(GRADE_1333_BASELINE_VERILATOR)/*/build_time.txt 2>/dev/null || true
	@if [ -s $(GRADE_1333_BASELINE_RUNS)/failures.txt ]; then \
	  echo "grade 1333 baseline: FAIL, $$(wc -l < $(GRADE_1333_BASELINE_RUNS)/failures.txt) runs at $(GRADE_1333_BASELINE_PERIOD) ns"; exit 1; fi
	@echo "grade 1333 baseline: PASS, $$(( $$(wc -l < $(GRADE_1333_BASELINE_RUNS)/summary.txt) - 1 )) runs at $(GRADE_1333_BASELINE_PERIOD) ns"
