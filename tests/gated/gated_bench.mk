# RELEASE 3.1 EXTRA BENCH
# The tap-table read suppression and the macro clock gates, judged at the ports against the model and at each
# macro's pins, on the patched copy. gated-bench prints each run's time and ends with a line that the fault
# entry of the release 3.1 configuration looks for.
GATED_BENCH_BUILD := build/gated_bench
GATED_BENCH_TESTS := write_held read_other reset_hold steps training_capture handshake
GATED_BENCH_FILES := tests/gated/gated_probe.sv tests/gated/sawfish_tr_gated_tb.sv
GATED_BENCH_OPTIONS = -Itests/gated -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v +period_ns=0.833

# $(call gated_bench_run,SOURCE,TEST,LOG) passes when the run ends with BENCH PASS. The shell expands the RTL
# list, so a copy made earlier in the same recipe is read.
gated_bench_run = { ( $(call run_simulation,sawfish_tr_gated_tb,$(MACRO_MODELS) $(1)/rtl/*.sv \
	$(1)/model/sawfish_tr_model_pkg.sv $(1)/tb/sawfish_tr_tb_pkg.sv $(GATED_BENCH_FILES),$(GATED_BENCH_OPTIONS) +test=$(2),$(3)) ) \
	> /dev/null && tail -n 1 $(3) | grep -qx 'BENCH PASS'; }

# Each bad case must make at least one run fail on a check. Mutant 92 is reached by no input: an insert is the
# only word with one symbol, inserts are at least 64 words apart, so the correlator's count is odd at the end
# of a reference word only at symbol 127, after which no reference bit is used. Its runs must all pass.
GATED_BAD_CASES := gated_enable_steal_dropped gated_enable_valid_dropped gated_enable_compare_dropped \
	gated_reset_clear_dropped gated_access_clear_dropped gated_access_load_wins gated_compare_next_address \
	gated_compare_other_rail mutant_94_acknowledge_late
GATED_UNREACHED_CASES := mutant_92_word_end_stuck

.PHONY: gated-bench test-gated-bench

gated-bench: gated-source
	@rm -rf $(GATED_BENCH_BUILD)/runs && mkdir -p $(GATED_BENCH_BUILD)/runs
	@start=$$(date +%s%3N); failed=""; \
	for test in $(GATED_BENCH_TESTS); do \
	  log=$(GATED_BENCH_BUILD)/runs/$$test.log; \
	  begin=$$(date +%s%3N); \
	  if $(call gated_bench_run,$(GATED_SOURCE),$$test,$$log); then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$test"; fi; \
	  awk -v test=$$test -v verdict=$$verdict -v ms=$$(( $$(date +%s%3N) - begin )) \
	    'BEGIN { printf "%-17s %-4s %6.2f s\n", test, verdict, ms / 1000 }' | tee -a $(GATED_BENCH_BUILD)/runs/times.txt; \
	  if [ $$verdict = FAIL ]; then grep -m 1 'CHECK FAILED' $$log || tail -n 3 $$log; fi; \
	done; \
	awk -v ms=$$(( $$(date +%s%3N) - start )) 'BEGIN { printf "%-17s      %6.2f s\n", "whole bench", ms / 1000 }' \
	  | tee -a $(GATED_BENCH_BUILD)/runs/times.txt; \
	if [ -n "$$failed" ]; then echo "gated bench: FAIL in$$failed"; exit 1; fi; \
	echo "gated bench: PASS, $(words $(GATED_BENCH_TESTS)) tests"

test-gated-bench: gated-source
	@for case in $(GATED_BAD_CASES) $(GATED_UNREACHED_CASES); do \
	  copy=$(GATED_BENCH_BUILD)/bad_$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(GATED_SOURCE)/rtl $(GATED_SOURCE)/model $(GATED_SOURCE)/tb $$copy/ || exit 1; \
	  patch -s -d $$copy -p1 --no-backup-if-mismatch < tests/cases/$$case.patch || exit 1; \
	  caught=""; \
	  for test in $(GATED_BENCH_TESTS); do \
	    log=$$copy/$$test.log; \
	    if ! $(call gated_bench_run,$$copy,$$test,$$log); then \
	      grep -q 'CHECK FAILED' $$log || { echo "$$case, $$test: failed without a check"; tail -n 3 $$log; exit 1; }; \
	      caught="$$caught $$test"; \
	      echo "$$case, $$test: $$(grep -m 1 'CHECK FAILED' $$log)"; \
	    fi; \
	  done; \
	  case " $(GATED_UNREACHED_CASES) " in \
	    *" $$case "*) [ -z "$$caught" ] || { echo "$$case: caught, so it is reachable after all"; exit 1; }; \
	                 echo "$$case: no run fails, as expected";; \
	    *) [ -n "$$caught" ] || { echo "$$case: no run fails"; exit 1; }; \
	       echo "$$case: caught by$$caught";; \
	  esac; \
	done
	@echo "the gated bench fails on each bad case"
