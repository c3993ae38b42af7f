# ------------------------------------------------------------------
# cycle_exact.mk     port traces against release 1.2, every bench run
# ------------------------------------------------------------------

CYCLE_EXACT_BASE    ?= e12dff8
CYCLE_EXACT_DIR     ?= build/cycle_exact
CYCLE_EXACT_PERIODS ?= 8.547 7.692

export CYCLE_EXACT_PERIODS

CYCLE_EXACT_REFERENCE = $(CYCLE_EXACT_DIR)/reference_$(CYCLE_EXACT_BASE)
CYCLE_EXACT_INPUTS    = tests/cycle_exact/simulate.sh tests/cycle_exact/port_trace.v \
                        tests/xcheck/kit_cell_models.v design.json $(wildcard tb/*.sv tests/cases/*)

.PHONY: cycle-exact cycle-exact-bad

# Reference traces
# The folder is named after the base, so a base given as a commit is
# built once. A branch or tag that moves, or another list of periods,
# needs the folder removed.
$(CYCLE_EXACT_REFERENCE)/runs.done: $(CYCLE_EXACT_INPUTS)
	rm -rf $(CYCLE_EXACT_REFERENCE)
	mkdir -p $(CYCLE_EXACT_REFERENCE)
	git archive $(CYCLE_EXACT_BASE) rtl | tar -x -C $(CYCLE_EXACT_REFERENCE)
	tests/cycle_exact/simulate.sh $(CYCLE_EXACT_REFERENCE)/rtl $(CYCLE_EXACT_REFERENCE)
	touch $@

cycle-exact: $(CYCLE_EXACT_REFERENCE)/runs.done
	tests/cycle_exact/simulate.sh rtl $(CYCLE_EXACT_DIR)/working
	tests/cycle_exact/compare_traces.py $(CYCLE_EXACT_REFERENCE) $(CYCLE_EXACT_DIR)/working \
	  | tee $(CYCLE_EXACT_DIR)/working.txt

# The bad case is the working RTL with the first fetch after each start
# one cycle late. It must fail on a port difference, not on a build
# error, a missing trace or a run that stopped.
cycle-exact-bad: $(CYCLE_EXACT_REFERENCE)/runs.done
	rm -rf $(CYCLE_EXACT_DIR)/delayed_fetch
	mkdir -p $(CYCLE_EXACT_DIR)/delayed_fetch
	cp -r rtl $(CYCLE_EXACT_DIR)/delayed_fetch/rtl
	patch -s -p1 -d $(CYCLE_EXACT_DIR)/delayed_fetch < tests/cycle_exact/delayed_fetch.patch
	tests/cycle_exact/simulate.sh $(CYCLE_EXACT_DIR)/delayed_fetch/rtl $(CYCLE_EXACT_DIR)/delayed_fetch
	if tests/cycle_exact/compare_traces.py $(CYCLE_EXACT_REFERENCE) $(CYCLE_EXACT_DIR)/delayed_fetch \
	   > $(CYCLE_EXACT_DIR)/delayed_fetch.txt; then \
	  cat $(CYCLE_EXACT_DIR)/delayed_fetch.txt; echo "compare_traces passed the delayed fetch"; exit 1; \
	fi
	cat $(CYCLE_EXACT_DIR)/delayed_fetch.txt
	grep -q "^CYCLE EXACT FAIL" $(CYCLE_EXACT_DIR)/delayed_fetch.txt
	grep -q "^FAIL  .* differs at " $(CYCLE_EXACT_DIR)/delayed_fetch.txt
	! grep -q "reference: \|missing\|timed out\|did not finish\|no run" $(CYCLE_EXACT_DIR)/delayed_fetch.txt
	@echo "compare_traces failed the delayed fetch on a port difference, as it must"

# Damaged copies of the reference runs must fail each for its own
# reason: a trace removed (dma), a trace emptied (loops), a run stopped
# by its time-out with the trace cut short (latency), a trace with its
# last 50 edges left out (workload), and a failed bench (conflicts),
# all at the first period. No other run may fail.
CYCLE_EXACT_DAMAGED = $(CYCLE_EXACT_DIR)/damaged

cycle-exact-bad: cycle-exact-damaged

.PHONY: cycle-exact-damaged

cycle-exact-damaged: $(CYCLE_EXACT_REFERENCE)/runs.done
	rm -rf $(CYCLE_EXACT_DAMAGED)
	mkdir -p $(CYCLE_EXACT_DAMAGED)
	cp -r $(CYCLE_EXACT_REFERENCE)/runs $(CYCLE_EXACT_DAMAGED)/runs
	cd $(CYCLE_EXACT_DAMAGED)/runs && \
	  rm test=dma.trace && \
	  : > test=loops.trace && \
	  echo 124 > test=latency.status && \
	  head -n -200 test=latency.trace > cut && mv cut test=latency.trace && \
	  { head -n -51 test=workload.trace; tail -n 1 test=workload.trace; } > cut && mv cut test=workload.trace && \
	  sed -i 's/^BENCH PASS$$/BENCH FAIL: conflicts ended with 1 errors/' test=conflicts.log
	if tests/cycle_exact/compare_traces.py $(CYCLE_EXACT_REFERENCE) $(CYCLE_EXACT_DAMAGED) \
	   > $(CYCLE_EXACT_DIR)/damaged.txt; then \
	  cat $(CYCLE_EXACT_DIR)/damaged.txt; echo "compare_traces passed damaged runs"; exit 1; \
	fi
	cat $(CYCLE_EXACT_DIR)/damaged.txt
	grep -q "^FAIL  test=dma  .* candidate: trace missing or empty" $(CYCLE_EXACT_DIR)/damaged.txt
	grep -q "^FAIL  test=loops  .* candidate: trace missing or empty" $(CYCLE_EXACT_DIR)/damaged.txt
	grep -q "^FAIL  test=latency  .* candidate: timed out" $(CYCLE_EXACT_DIR)/damaged.txt
	grep -q "^FAIL  test=latency  .* candidate: trace without its first or last line" $(CYCLE_EXACT_DIR)/damaged.txt
	grep -q "^FAIL  test=workload  .* different lengths" $(CYCLE_EXACT_DIR)/damaged.txt
	grep -q "^FAIL  test=conflicts  .* candidate: bench ended with 'BENCH FAIL" $(CYCLE_EXACT_DIR)/damaged.txt
	test $$(grep "^FAIL  " $(CYCLE_EXACT_DIR)/damaged.txt | awk '{ print $$2 }' | sort -u | wc -l) -eq 5
	@echo "compare_traces failed the missing, empty, stopped, short and failed runs, as it must"
