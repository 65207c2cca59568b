# RELEASE 3.2 BENCH
# The crossing tests of the two-clock capture buffers, run on a copy of the release 3.2 source. Each run
# prints its time, and the bench ends with a line that the release fault of the configuration looks for.
TWO_CLOCK_BENCH_SOURCE ?= $(TWO_CLOCK_SOURCE)
TWO_CLOCK_BENCH_BUILD := build/two_clock_bench
TWO_CLOCK_BENCH_RUNS = $(TWO_CLOCK_BENCH_BUILD)/runs_$(subst /,_,$(TWO_CLOCK_BENCH_SOURCE))
TWO_CLOCK_BENCH_TESTS := buffer_after_arm aligned_phases buffer_resets training_no_block readout
TWO_CLOCK_BENCH_OPTIONS = -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v +period_ns=0.833

# $(call two_clock_bench_run,SOURCE,TEST,LOG) passes when the run ends with BENCH PASS. The shell expands the
# RTL list, so a copy made earlier in the same recipe is read.
two_clock_bench_run = { ( $(call run_simulation,sawfish_tr_tb,$(MACRO_MODELS) $(1)/rtl/*.sv \
	$(1)/model/sawfish_tr_model_pkg.sv $(1)/tb/sawfish_tr_tb_pkg.sv $(1)/tb/capture_port_probe.sv $(1)/tb/sawfish_tr_tb.sv,-I$(1)/tb \
	$(TWO_CLOCK_BENCH_OPTIONS) +test=$(2),$(3)) ) > /dev/null && tail -n 1 $(3) | grep -qx 'BENCH PASS'; }

# Each bad case must make at least one run fail on a check. An APB reset clears the synchronizer's second
# stage and the slave's count of edges since the reset together, and the slave answers no buffer read
# until that count has reached two, by which edge the second stage holds the first stage's level. The
# synchronizer's reset value is therefore never used, and every run must pass with it inverted.
TWO_CLOCK_BAD_CASES := two_clock_arm_clear_dropped two_clock_quiet_gated two_clock_quiet_from_states \
	two_clock_read_in_core_reset
TWO_CLOCK_UNREACHED_CASES := two_clock_sync_reset_quiet

.PHONY: two-clock-bench test-two-clock-bench two-clock-gated-bench two-clock-readout

two-clock-bench: $(if $(filter $(TWO_CLOCK_SOURCE),$(TWO_CLOCK_BENCH_SOURCE)),two-clock-source)
	@test -f $(TWO_CLOCK_BENCH_SOURCE)/tb/sawfish_tr_tb.sv || { echo "two-clock bench: FAIL, no source in $(TWO_CLOCK_BENCH_SOURCE)"; exit 1; }
	@rm -rf $(TWO_CLOCK_BENCH_RUNS) && mkdir -p $(TWO_CLOCK_BENCH_RUNS)
	@start=$$(date +%s%3N); failed=""; \
	for test in $(TWO_CLOCK_BENCH_TESTS); do \
	  log=$(TWO_CLOCK_BENCH_RUNS)/$$test.log; \
	  begin=$$(date +%s%3N); \
	  if $(call two_clock_bench_run,$(TWO_CLOCK_BENCH_SOURCE),$$test,$$log); then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$test"; fi; \
	  awk -v test=$$test -v verdict=$$verdict -v ms=$$(( $$(date +%s%3N) - begin )) \
	    'BEGIN { printf "%-17s %-4s %6.2f s\n", test, verdict, ms / 1000 }' | tee -a $(TWO_CLOCK_BENCH_RUNS)/times.txt; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 1 'CHECK FAILED' $$log || { echo "$$test failed without a check:"; tail -n 3 $$log; }; \
	  fi; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	awk -v ms=$$(( $$(date +%s%3N) - start )) 'BEGIN { printf "%-17s      %6.2f s\n", "whole bench", ms / 1000 }' \
	  | tee -a $(TWO_CLOCK_BENCH_RUNS)/times.txt; \
	if [ -n "$$failed" ]; then echo "two-clock bench: FAIL in$$failed"; exit 1; fi; \
	echo "two-clock bench: PASS, $(words $(TWO_CLOCK_BENCH_TESTS)) tests"

# Each bad case on its own copy of the source, through the bench target itself
test-two-clock-bench: two-clock-source
	@for case in $(TWO_CLOCK_BAD_CASES) $(TWO_CLOCK_UNREACHED_CASES); do \
	  copy=$(TWO_CLOCK_BENCH_BUILD)/bad_$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(TWO_CLOCK_SOURCE)/rtl $(TWO_CLOCK_SOURCE)/model $(TWO_CLOCK_SOURCE)/tb $$copy/ || exit 1; \
	  patch -s -d $$copy -p1 --no-backup-if-mismatch < tests/cases/$$case.patch || exit 1; \
	  $(MAKE) --no-print-directory two-clock-bench TWO_CLOCK_BENCH_SOURCE=$$copy > $$copy.log 2>&1; \
	  case " $(TWO_CLOCK_UNREACHED_CASES) " in \
	    *" $$case "*) grep -q '^two-clock bench: PASS' $$copy.log || { echo "$$case: a run fails, so it is reachable after all"; tail -n 8 $$copy.log; exit 1; }; \
	                 echo "$$case: every run passes, as expected";; \
	    *) grep -q '^two-clock bench: FAIL' $$copy.log || { echo "$$case: no run fails"; exit 1; }; \
	       ! grep -q 'failed without a check' $$copy.log || { echo "$$case: a run failed without a check"; grep -A 3 'failed without a check' $$copy.log; exit 1; }; \
	       echo "$$case: $$(grep '^two-clock bench: FAIL' $$copy.log)"; \
	       grep 'CHECK FAILED' $$copy.log | sed 's/^/  /';; \
	  esac; \
	done
	@echo "the two-clock bench fails on each bad case"

# RELEASE 3.1 EXTRA BENCH ON RELEASE 3.2
# The capture buffers have two ports and no chip enable in release 3.2, so the macro probe of the 3.1 extra
# bench is patched on a copy: a register-file probe judges each port against its own strobe and clock.
TWO_CLOCK_GATED_BENCH := $(TWO_CLOCK_BENCH_BUILD)/gated_bench
TWO_CLOCK_GATED_PATCH := tests/two_clock/gated_bench_3_2.patch

two_clock_gated_run = { ( $(call run_simulation,sawfish_tr_gated_tb,$(MACRO_MODELS) $(TWO_CLOCK_SOURCE)/rtl/*.sv \
	$(TWO_CLOCK_SOURCE)/model/sawfish_tr_model_pkg.sv $(TWO_CLOCK_SOURCE)/tb/sawfish_tr_tb_pkg.sv \
	$(TWO_CLOCK_GATED_BENCH)/gated_probe.sv $(TWO_CLOCK_GATED_BENCH)/sawfish_tr_gated_tb.sv,-I$(TWO_CLOCK_GATED_BENCH) \
	$(TWO_CLOCK_BENCH_OPTIONS) +test=$(1),$(2)) ) > /dev/null && tail -n 1 $(2) | grep -qx 'BENCH PASS'; }

# The patched copy is made once, so that release 4.0's sign-off configuration, which reads it, and this bench
# can run side by side.
.PHONY: two-clock-gated-bench-copy
two-clock-gated-bench-copy: $(TWO_CLOCK_GATED_BENCH)/.copied
$(TWO_CLOCK_GATED_BENCH)/.copied: tests/gated/gated_probe.sv tests/gated/gated_tests.svh tests/gated/sawfish_tr_gated_tb.sv $(TWO_CLOCK_GATED_PATCH)
	rm -rf $(TWO_CLOCK_GATED_BENCH) && mkdir -p $(TWO_CLOCK_GATED_BENCH)
	cp tests/gated/gated_probe.sv tests/gated/gated_tests.svh tests/gated/sawfish_tr_gated_tb.sv $(TWO_CLOCK_GATED_BENCH)/
	patch -s -d $(TWO_CLOCK_GATED_BENCH) -p1 --no-backup-if-mismatch < $(TWO_CLOCK_GATED_PATCH)
	touch $@

two-clock-gated-bench: two-clock-source $(TWO_CLOCK_GATED_BENCH)/.copied
	@rm -rf $(TWO_CLOCK_GATED_BENCH)/runs && mkdir -p $(TWO_CLOCK_GATED_BENCH)/runs
	@failed=""; \
	for test in $(GATED_BENCH_TESTS); do \
	  log=$(TWO_CLOCK_GATED_BENCH)/runs/$$test.log; \
	  begin=$$(date +%s%3N); \
	  if $(call two_clock_gated_run,$$test,$$log); then verdict=pass; else verdict=FAIL; failed="$$failed $$test"; fi; \
	  awk -v test=$$test -v verdict=$$verdict -v ms=$$(( $$(date +%s%3N) - begin )) \
	    'BEGIN { printf "%-17s %-4s %6.2f s\n", test, verdict, ms / 1000 }'; \
	  if [ $$verdict = FAIL ]; then grep -m 1 'CHECK FAILED' $$log || tail -n 3 $$log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gated bench on release 3.2: FAIL in$$failed"; exit 1; fi; \
	echo "gated bench on release 3.2: PASS, $(words $(GATED_BENCH_TESTS)) tests"

# READ-OUT
# The same 512 back-to-back reads of both buffers on release 3.1 and on release 3.2, in clk_apb cycles
TWO_CLOCK_READOUT := $(TWO_CLOCK_BENCH_BUILD)/readout

two-clock-readout: gated-source two-clock-source
	@mkdir -p $(TWO_CLOCK_READOUT)
	@for release in 3.1:$(GATED_SOURCE) 3.2:$(TWO_CLOCK_SOURCE); do \
	  source=$${release#*:}; \
	  log=$(TWO_CLOCK_READOUT)/release_$${release%%:*}.log; \
	  $(call run_simulation,readout_tb,$(MACRO_MODELS) $$source/rtl/*.sv tests/two_clock/readout_tb.sv,$(TWO_CLOCK_BENCH_OPTIONS),$$log); \
	  grep -q '^FIGURE readout_cycles' $$log || { tail -n 3 $$log; exit 1; }; \
	  echo "release $${release%%:*}: $$(grep '^FIGURE' $$log)"; \
	done
