# LOOP LATENCY
# The bench with the loop-latency assertion bound into the RTL, in the simulator and, with
# LOOP_LATENCY_VERILATOR=1, in Verilator too, over every run that closes the loop. The assertion reads the
# design's own registers by name, so it stays out of the sign-off bench, whose runs on the netlists have none
# of those names. The Verilator build takes about 11 minutes, so the own checks leave it out.
LOOP_LATENCY_BUILD ?= build/checks/loop_latency
LOOP_LATENCY_RUNS := test=workload test=slips test=gaps test=training test=capture test=reset_core test=reset_apb test=reset_both,seed=3
LOOP_LATENCY_FILES = $(MACRO_MODELS) $(RTL_FILES) model/sawfish_tr_model_pkg.sv tb/sawfish_tr_tb_pkg.sv tb/sawfish_tr_tb.sv tb/loop_latency_check.sv
LOOP_LATENCY_OPTIONS = -Itb -Imodel -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOOP_LATENCY_BENCH := $(LOOP_LATENCY_BUILD)/verilator/bench
LOOP_LATENCY_VERILATOR ?= 0
LOOP_LATENCY_NEEDS := $(if $(filter 1,$(LOOP_LATENCY_VERILATOR)),$(LOOP_LATENCY_BENCH))

.PHONY: loop-latency-check test-loop-latency-check

$(LOOP_LATENCY_BENCH): $(LOOP_LATENCY_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --output-split-cfuncs 1000 -j 4 \
	  --Mdir $(@D) -o bench --top-module sawfish_tr_tb $(LOOP_LATENCY_OPTIONS) $(LOOP_LATENCY_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

loop-latency-check: $(LOOP_LATENCY_NEEDS)
	mkdir -p $(LOOP_LATENCY_BUILD)/simulator
	for run in $(LOOP_LATENCY_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  if [ "$(LOOP_LATENCY_VERILATOR)" = 1 ]; then \
	    log=$(LOOP_LATENCY_BUILD)/verilator/$$run.log; \
	    $(LOOP_LATENCY_BENCH) $$plusargs > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	    grep -q 'LOOP LATENCY CHECK PASS' $$log || { tail -n 5 $$log; exit 1; }; \
	  fi; \
	  log=$(LOOP_LATENCY_BUILD)/simulator/$$run.log; \
	  $(call run_simulation,sawfish_tr_tb,$(LOOP_LATENCY_FILES),$(LOOP_LATENCY_OPTIONS) $$plusargs,$$log); \
	  grep -q 'LOOP LATENCY CHECK PASS' $$log || { tail -n 5 $$log; exit 1; }; \
	  echo "$$run: $$(grep 'LOOP LATENCY CHECK PASS' $$log)"; \
	done

# An allowed interval one cycle below the specified one must fail in both simulators.
test-loop-latency-check: $(LOOP_LATENCY_NEEDS)
	mkdir -p $(LOOP_LATENCY_BUILD)/simulator
	if [ "$(LOOP_LATENCY_VERILATOR)" = 1 ]; then \
	  ! $(LOOP_LATENCY_BENCH) +test=workload $$(cat tests/cases/loop_limit_below_specified.args) > $(LOOP_LATENCY_BUILD)/verilator/bad_case.log 2>&1 && \
	  grep 'LOOP LATENCY CHECK FAIL: 7 cycles .* limit 6' $(LOOP_LATENCY_BUILD)/verilator/bad_case.log; \
	fi
	! $(call run_simulation,sawfish_tr_tb,$(LOOP_LATENCY_FILES),$(LOOP_LATENCY_OPTIONS) +test=workload $$(cat tests/cases/loop_limit_below_specified.args),$(LOOP_LATENCY_BUILD)/simulator/bad_case.log)
	grep -m 1 'LOOP LATENCY CHECK FAIL: 7 cycles .* limit 6' $(LOOP_LATENCY_BUILD)/simulator/bad_case.log
	@echo "the loop-latency check fails on its bad case"
