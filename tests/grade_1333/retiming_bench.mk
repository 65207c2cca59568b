# RELEASE 4.0 EXTRA BENCH
# The retiming's own hazards, judged at the ports against the model with every access held to its own
# clk_core edge, at the grade's simulated period. GRADE_1333_BENCH_SOURCE names a folder with rtl/, model/
# and tb/; release 3.2's (build/two_clock/source) must pass too, since its function is the grade's.
# grade-1333-bench prints each run's time and ends with a line that a fault entry can look for.
GRADE_1333_BENCH_SOURCE ?= build/grade_1333/source
GRADE_1333_BENCH_SEED ?= 1
GRADE_1333_BENCH_BUILD := build/grade_1333_bench
GRADE_1333_BENCH_RUNS = $(GRADE_1333_BENCH_BUILD)/runs_$(subst /,_,$(GRADE_1333_BENCH_SOURCE))_seed_$(GRADE_1333_BENCH_SEED)
GRADE_1333_BENCH_TESTS := gaps_slips table_steals loop_writes accumulator_reads
GRADE_1333_BENCH_FILES := tests/grade_1333/sawfish_tr_retiming_tb.sv
GRADE_1333_BENCH_OPTIONS = -Itests/grade_1333 -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	+period_ns=$(GRADE_1333_SIM_PERIOD) +seed=$(GRADE_1333_BENCH_SEED)

# $(call grade_1333_bench_run,SOURCE,TEST,LOG) passes when the run ends with BENCH PASS. The shell expands the
# RTL list, so a copy made earlier in the same recipe is read.
grade_1333_bench_run = { ( $(call run_simulation,sawfish_tr_retiming_tb,$(MACRO_MODELS) $(1)/rtl/*.sv \
	$(1)/model/sawfish_tr_model_pkg.sv $(1)/tb/sawfish_tr_tb_pkg.sv $(GRADE_1333_BENCH_FILES),$(GRADE_1333_BENCH_OPTIONS) \
	+test=$(2),$(3)) ) > /dev/null && tail -n 1 $(3) | grep -qx 'BENCH PASS'; }

.PHONY: grade-1333-bench

grade-1333-bench: $(if $(filter $(GRADE_1333_SOURCE),$(GRADE_1333_BENCH_SOURCE)),grade-1333-source)
	@test -f $(GRADE_1333_BENCH_SOURCE)/tb/sawfish_tr_tb_pkg.sv || { echo "retiming bench: FAIL, no source in $(GRADE_1333_BENCH_SOURCE)"; exit 1; }
	@rm -rf $(GRADE_1333_BENCH_RUNS) && mkdir -p $(GRADE_1333_BENCH_RUNS)
	@start=$$(date +%s%3N); failed=""; \
	for test in $(GRADE_1333_BENCH_TESTS); do \
	  log=$(GRADE_1333_BENCH_RUNS)/$$test.log; \
	  begin=$$(date +%s%3N); \
	  if $(call grade_1333_bench_run,$(GRADE_1333_BENCH_SOURCE),$$test,$$log); then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$test"; fi; \
	  awk -v test=$$test -v verdict=$$verdict -v ms=$$(( $$(date +%s%3N) - begin )) \
	    'BEGIN { printf "%-17s %-4s %6.2f s\n", test, verdict, ms / 1000 }' | tee -a $(GRADE_1333_BENCH_RUNS)/times.txt; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 1 'CHECK FAILED' $$log || { echo "$$test failed without a check:"; tail -n 3 $$log; }; \
	  fi; \
	done; \
	awk -v ms=$$(( $$(date +%s%3N) - start )) 'BEGIN { printf "%-17s      %6.2f s\n", "whole bench", ms / 1000 }' \
	  | tee -a $(GRADE_1333_BENCH_RUNS)/times.txt; \
	if [ -n "$$failed" ]; then echo "retiming bench: FAIL in$$failed"; exit 1; fi; \
	echo "retiming bench: PASS, $(words $(GRADE_1333_BENCH_TESTS)) tests"

# BAD CASES
# Each bad patch breaks one retimed register of the grade and must make the test aimed at it fail on a
# check: the NCO's step register loaded only on accumulate edges (gaps_slips), the gain shifts from the
# current LOOP_GAIN instead of its next value (loop_writes), a recoded coefficient's correction loaded while
# the table read is taken by APB (table_steals) and the accumulator read registered one edge late
# (accumulator_reads).
GRADE_1333_BAD_CASES := grade_1333_step_on_valid_only:gaps_slips grade_1333_gain_current:loop_writes \
	grade_1333_correction_unheld:table_steals grade_1333_accumulator_late:accumulator_reads

.PHONY: test-grade-1333-bench
test-grade-1333-bench: grade-1333-source
	@for entry in $(GRADE_1333_BAD_CASES); do \
	  case=$${entry%%:*}; aimed=$${entry#*:}; \
	  copy=$(GRADE_1333_BENCH_BUILD)/bad_$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(GRADE_1333_SOURCE)/rtl $(GRADE_1333_SOURCE)/model $(GRADE_1333_SOURCE)/tb $$copy/ || exit 1; \
	  patch -s -d $$copy -p1 --no-backup-if-mismatch < tests/cases/$$case.patch || exit 1; \
	  $(MAKE) --no-print-directory grade-1333-bench GRADE_1333_BENCH_SOURCE=$$copy > $$copy.log 2>&1; \
	  grep -q '^retiming bench: FAIL in.* '"$$aimed"'\b' $$copy.log || { echo "$$case: $$aimed does not fail"; tail -n 8 $$copy.log; exit 1; }; \
	  ! grep -q 'failed without a check' $$copy.log || { echo "$$case: a run failed without a check"; grep -A 3 'failed without a check' $$copy.log; exit 1; }; \
	  echo "$$case: $$(grep '^retiming bench: FAIL' $$copy.log)"; \
	  grep 'CHECK FAILED' $$copy.log | sed 's/^/  /'; \
	done
	@echo "the retiming bench fails on each bad case"
