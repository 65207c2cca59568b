# RELEASE 4.0 ALIGNED BENCH
# The main bench's aligned_meet and aligned_capture on a copy of GRADE_1333_ALIGNED_SOURCE (rtl/, model/ and
# tb/) that carries tests/grade_1333/aligned_bench.patch. The grade's source copy carries it already, and
# release 3.2's (build/two_clock/source) gets it here, since its function is the grade's and it must pass too.
# grade-1333-aligned-bench prints each run's time and ends with a line that a bad case can look for.
GRADE_1333_ALIGNED_SOURCE ?= build/grade_1333/source
GRADE_1333_ALIGNED_PERIOD ?= $(GRADE_1333_SIM_PERIOD)
GRADE_1333_ALIGNED_SEED ?= 1
GRADE_1333_ALIGNED_TESTS ?= aligned_meet aligned_capture
GRADE_1333_ALIGNED_PATCH := tests/grade_1333/aligned_bench.patch
GRADE_1333_ALIGNED_BUILD := build/aligned_bench
GRADE_1333_ALIGNED_TAG = $(subst /,_,$(GRADE_1333_ALIGNED_SOURCE))
GRADE_1333_ALIGNED_COPY = $(GRADE_1333_ALIGNED_BUILD)/$(GRADE_1333_ALIGNED_TAG)
GRADE_1333_ALIGNED_RUNS = $(GRADE_1333_ALIGNED_COPY)/runs_$(GRADE_1333_ALIGNED_PERIOD)_seed_$(GRADE_1333_ALIGNED_SEED)
GRADE_1333_ALIGNED_OPTIONS = -I$(GRADE_1333_ALIGNED_COPY)/tb -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	+period_ns=$(GRADE_1333_ALIGNED_PERIOD) +seed=$(GRADE_1333_ALIGNED_SEED)

# $(call grade_1333_aligned_run,COPY,TEST,LOG) passes when the run ends with BENCH PASS. The shell expands the
# RTL list, so the copy made earlier in the same recipe is read.
grade_1333_aligned_run = { ( $(call run_simulation,sawfish_tr_tb,$(MACRO_MODELS) $(1)/rtl/*.sv \
	$(1)/model/sawfish_tr_model_pkg.sv $(1)/tb/sawfish_tr_tb_pkg.sv $(1)/tb/sawfish_tr_tb.sv,$(GRADE_1333_ALIGNED_OPTIONS) \
	+test=$(2),$(3)) ) > /dev/null && tail -n 1 $(3) | grep -qx 'BENCH PASS'; }

.PHONY: grade-1333-aligned-bench

grade-1333-aligned-bench: $(if $(filter $(GRADE_1333_SOURCE),$(GRADE_1333_ALIGNED_SOURCE)),grade-1333-source) \
	$(if $(filter $(TWO_CLOCK_SOURCE),$(GRADE_1333_ALIGNED_SOURCE)),two-clock-source)
	@test -f $(GRADE_1333_ALIGNED_SOURCE)/tb/sawfish_tr_tb_pkg.sv || { echo "aligned bench: FAIL, no source in $(GRADE_1333_ALIGNED_SOURCE)"; exit 1; }
	@rm -rf $(GRADE_1333_ALIGNED_COPY)/rtl $(GRADE_1333_ALIGNED_COPY)/model $(GRADE_1333_ALIGNED_COPY)/tb $(GRADE_1333_ALIGNED_RUNS)
	@mkdir -p $(GRADE_1333_ALIGNED_RUNS)
	@cp -r $(GRADE_1333_ALIGNED_SOURCE)/rtl $(GRADE_1333_ALIGNED_SOURCE)/model $(GRADE_1333_ALIGNED_SOURCE)/tb $(GRADE_1333_ALIGNED_COPY)/
	@if patch -s -d $(GRADE_1333_ALIGNED_COPY) -p1 -R -N --dry-run --fuzz=0 < $(GRADE_1333_ALIGNED_PATCH) > /dev/null 2>&1; then \
	  echo "aligned bench: $(GRADE_1333_ALIGNED_SOURCE) carries $(GRADE_1333_ALIGNED_PATCH)"; \
	else \
	  patch -s -d $(GRADE_1333_ALIGNED_COPY) -p1 -N --fuzz=0 --no-backup-if-mismatch -r - < $(GRADE_1333_ALIGNED_PATCH) \
	    || { echo "aligned bench: FAIL, $(GRADE_1333_ALIGNED_PATCH) does not apply to $(GRADE_1333_ALIGNED_SOURCE)"; exit 1; }; \
	fi
	@start=$$(date +%s%3N); failed=""; \
	for test in $(GRADE_1333_ALIGNED_TESTS); do \
	  log=$(GRADE_1333_ALIGNED_RUNS)/$$test.log; \
	  begin=$$(date +%s%3N); \
	  if $(call grade_1333_aligned_run,$(GRADE_1333_ALIGNED_COPY),$$test,$$log); then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$test"; fi; \
	  awk -v test=$$test -v verdict=$$verdict -v ms=$$(( $$(date +%s%3N) - begin )) \
	    'BEGIN { printf "%-17s %-4s %6.2f s\n", test, verdict, ms / 1000 }' | tee -a $(GRADE_1333_ALIGNED_RUNS)/times.txt; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 1 'CHECK FAILED' $$log || { echo "$$test failed without a check:"; tail -n 3 $$log; }; \
	  fi; \
	done; \
	awk -v ms=$$(( $$(date +%s%3N) - start )) 'BEGIN { printf "%-17s      %6.2f s\n", "whole bench", ms / 1000 }' \
	  | tee -a $(GRADE_1333_ALIGNED_RUNS)/times.txt; \
	if [ -n "$$failed" ]; then echo "aligned bench: FAIL in$$failed"; exit 1; fi; \
	echo "aligned bench: PASS, $(words $(GRADE_1333_ALIGNED_TESTS)) tests at $(GRADE_1333_ALIGNED_PERIOD) ns, seed $(GRADE_1333_ALIGNED_SEED)"

# BAD CASES
# Each bad patch breaks what one corrected check holds, and must make the test aimed at it fail on a check at
# the grade's period and at release 3.2's: an APB reset that clears from_training or ends the capture
# (aligned_meet), and a TRAIN_CONTROL arm with capture at 1 taken one edge late by both units, or by capture
# alone (aligned_capture).
GRADE_1333_ALIGNED_BAD_CASES := grade_1333_aligned_reset_clears_from_training:aligned_meet \
	grade_1333_aligned_reset_ends_capture:aligned_meet grade_1333_aligned_arm_late:aligned_capture \
	grade_1333_aligned_capture_late:aligned_capture
GRADE_1333_ALIGNED_BAD_PERIODS := 0.746 0.833

.PHONY: test-grade-1333-aligned-bench
test-grade-1333-aligned-bench: grade-1333-source
	@for entry in $(GRADE_1333_ALIGNED_BAD_CASES); do \
	  case=$${entry%%:*}; aimed=$${entry#*:}; \
	  copy=$(GRADE_1333_ALIGNED_BUILD)/bad_$$case; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(GRADE_1333_SOURCE)/rtl $(GRADE_1333_SOURCE)/model $(GRADE_1333_SOURCE)/tb $$copy/ || exit 1; \
	  patch -s -d $$copy -p1 --no-backup-if-mismatch < tests/cases/$$case.patch || exit 1; \
	  for period in $(GRADE_1333_ALIGNED_BAD_PERIODS); do \
	    log=$$copy.$$period.log; \
	    $(MAKE) --no-print-directory grade-1333-aligned-bench GRADE_1333_ALIGNED_SOURCE=$$copy \
	      GRADE_1333_ALIGNED_PERIOD=$$period GRADE_1333_ALIGNED_TESTS=$$aimed > $$log 2>&1; \
	    grep -q '^aligned bench: FAIL in.* '"$$aimed"'\b' $$log || { echo "$$case: $$aimed does not fail at $$period ns"; tail -n 8 $$log; exit 1; }; \
	    ! grep -q 'failed without a check' $$log || { echo "$$case: $$aimed failed without a check at $$period ns"; grep -A 3 'failed without a check' $$log; exit 1; }; \
	    echo "$$case at $$period ns: $$(grep '^aligned bench: FAIL' $$log)"; \
	    grep 'CHECK FAILED' $$log | cut -c 1-200 | sed 's/^/  /'; \
	  done; \
	done
	@echo "the aligned bench fails on each bad case"
