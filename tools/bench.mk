# Testbench runs in Poppy

BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.667
POPPY_OUT := $(BENCH_BUILD)/poppy

.PHONY: bench-four-state bench-random-start bench-xcheck bench-runs

# Run one line of plusargs in Poppy and judge its log: the last BENCH line must be BENCH PASS.
# $(1) label, $(2) extra options, $(3) file with one run's plusargs a line, and optionally
# $(4) file list and $(5) top in place of the bench's
define poppy_runs
	@mkdir -p $(POPPY_OUT)
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	    seed=$$(echo "$$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	    seed=$${seed:-1}; \
	    log=$(POPPY_OUT)/$(1).$$name.log; \
	    start=$$(date +%s.%N); \
	    poppy sim -f $(or $(4),tb/bench.f) --top $(or $(5),vct_tb) --seed $$seed --build-threads 2 $(2) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	        printf '%-12s %-28s PASS %6.2f s\n' $(1) "$$plusargs" $$seconds; \
	    else \
	        printf '%-12s %-28s FAIL %6.2f s (exit %s, %s)\n' $(1) "$$plusargs" $$seconds $$code "$$log"; \
	        grep -E '^BENCH FAIL|[Ee]rror' $$log | head -n 3; \
	        failed=1; \
	    fi; \
	done < $(3); \
	exit $$failed
endef

$(POPPY_OUT)/runs.txt: design.json
	@mkdir -p $(POPPY_OUT)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(POPPY_OUT)/reset_runs.txt: $(POPPY_OUT)/runs.txt
	grep -E 'test=(resets|apb)' $< > $@

# Every run of the bench in four states
bench-four-state: $(POPPY_OUT)/runs.txt
	$(call poppy_runs,four-state,,$<)

# The reset runs with the design's flops and memories from a random start state
bench-random-start: $(POPPY_OUT)/reset_runs.txt
	$(call poppy_runs,random-start,--two-state=random:7 --two-state-module vct,$<)

# No control output unknown after reset, and the check seen failing on a floating presetn
bench-xcheck:
	BENCH_BUILD=$(BENCH_BUILD) BENCH_FILES=$(or $(BENCH_FILES),tb/bench.f) tools/poppy_xcheck.sh

# Runs of another file list and top, such as a stepping's sources under a checker
# BENCH_FILES names the list, BENCH_TOP the top, BENCH_RUNS a file of plusargs lines and BENCH_LABEL the logs.
bench-runs:
	@test -n "$(BENCH_FILES)" -a -n "$(BENCH_TOP)" -a -f "$(BENCH_RUNS)" || \
	{ echo "bench-runs: set BENCH_FILES, BENCH_TOP and BENCH_RUNS"; exit 1; }
	$(call poppy_runs,$(or $(BENCH_LABEL),runs),$(BENCH_OPTIONS),$(BENCH_RUNS),$(BENCH_FILES),$(BENCH_TOP))
