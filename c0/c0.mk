# Stepping C0 sources, bench and front sign-off

# C0 takes every file of rtl/ that c0/rtl/ does not replace, as c0/c0.design.json lists them, and runs
# B0's bench and unit benches on them from the B0 copies under BUILD_B0.
BUILD_C0 ?= build/c0
C0_DESIGN := c0/c0.design.json
C0_RTL := $(wildcard c0/rtl/*.v)
SIGNOFF_CONFIG_C0 := signoff/vct-c0.toml

.PHONY: c0-bench c0-unit-apb c0-unit-write-band c0-xcheck c0-access-counts c0-access-check c0-access-check-bad \
	c0-power-budget c0-power-budget-check c0-signoff-front c0-mutants c0-coverage

# Every run of the C0 design file on the C0 RTL, with B0's bench and cases
c0-bench: $(BUILD_B0)/tb/.patched
	BUILD_B0=$(BUILD_B0) BUILD_C0=$(BUILD_C0) c0/run_c0_bench.sh

# Source tree for the unit benches: rtl/ with the C0 files over it, and B0's bench and unit copies
$(BUILD_C0)/unit/tree/.ready: $(wildcard rtl/*.v) $(C0_RTL) $(BUILD_B0)/tb/.patched \
		$(BUILD_B0)/tests/unit/apb/.patched $(BUILD_B0)/tests/unit/write_band/.patched
	rm -rf $(BUILD_C0)/unit/tree
	mkdir -p $(BUILD_C0)/unit/tree/tests/unit
	cp -r rtl $(BUILD_C0)/unit/tree/rtl
	cp $(C0_RTL) $(BUILD_C0)/unit/tree/rtl/
	cp -r $(BUILD_B0)/tb $(BUILD_C0)/unit/tree/tb
	cp -r $(BUILD_B0)/tests/unit/apb $(BUILD_B0)/tests/unit/write_band $(BUILD_C0)/unit/tree/tests/unit/
	touch $@

c0-unit-apb: $(BUILD_C0)/unit/tree/.ready
	$(BUILD_C0)/unit/tree/tests/unit/apb/run.sh $(abspath $(BUILD_C0))/unit/apb

c0-unit-write-band: $(BUILD_C0)/unit/tree/.ready
	BUILD_DIR=$(abspath $(BUILD_C0))/unit/write_band $(BUILD_C0)/unit/tree/tests/unit/write_band/run.sh

# Four-state check on the C0 RTL
$(BUILD_C0)/bench.f: $(C0_DESIGN)
	mkdir -p $(BUILD_C0)
	python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	print("\n".join(files + ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v", \
	"tb/models/TIELOx1_ASAP7_75t_L.v", "tb/vct_tb.sv"]))' $< > $@

c0-xcheck: $(BUILD_C0)/bench.f
	$(MAKE) bench-xcheck BENCH_BUILD=$(BUILD_C0)/bench BENCH_FILES=$(BUILD_C0)/bench.f

# SRAM accesses counted at every clock edge, each held to its reason
C0_CHECK := $(BUILD_C0)/access_check

$(BUILD_C0)/access_count/count.f: $(C0_DESIGN) $(BUILD_B0)/tb/.patched
	mkdir -p $(BUILD_C0)/access_count
	python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	print("\n".join(files + ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v", \
	sys.argv[2] + "/tb/vct_tb.sv", "c0/access_count.sv"]))' $< $(BUILD_B0) > $@

$(C0_CHECK)/runs.txt: $(C0_DESIGN)
	mkdir -p $(C0_CHECK)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

# Write the counts of the workload run
c0-access-counts: $(BUILD_C0)/access_count/count.f
	echo '+test=workload' > $(BUILD_C0)/access_count/runs.txt
	$(MAKE) --no-print-directory bench-runs BENCH_BUILD=$(BUILD_C0)/access_count BENCH_FILES=$< \
	BENCH_TOP=vct_access_count BENCH_RUNS=$(BUILD_C0)/access_count/runs.txt BENCH_LABEL=counts \
	BENCH_OPTIONS=+counts=c0/access_counts.tsv

# Check every chip-enable cycle of every bank in every run of the design file
c0-access-check: $(BUILD_C0)/access_count/count.f $(C0_CHECK)/runs.txt
	rm -rf $(C0_CHECK)/good
	$(MAKE) --no-print-directory bench-runs BENCH_BUILD=$(C0_CHECK)/good BENCH_FILES=$< \
	BENCH_TOP=vct_access_count BENCH_RUNS=$(C0_CHECK)/runs.txt BENCH_LABEL=check
	@passed=0; \
	for log in $$(find $(C0_CHECK)/good -name 'check.*.log' | sort); do \
	    verdict=$$(grep -h '^access check: PASS' $$log); \
	    echo "$$(basename $$log .log): $${verdict:-no verdict}"; \
	    [ -n "$$verdict" ] && passed=$$((passed + 1)); \
	done; \
	runs=$$(grep -c . $(C0_CHECK)/runs.txt); \
	if [ $$passed -ne $$runs ]; then echo "c0 access check: FAIL, $$passed of $$runs runs passed"; exit 1; fi; \
	echo "c0 access check: PASS, $$runs runs"

# Show the check failing on a write band whose enable also clocks a draining bank under back-pressure
$(C0_CHECK)/wide/vct_write_band.v: c0/rtl/vct_write_band.v
	mkdir -p $(@D)
	sed 's/(drain_here\[b\] & drain_room)/drain_here[b]/' $< > $@
	@if cmp -s $< $@; then echo "c0 access check: the enable term to widen was not found"; rm $@; exit 1; fi

$(C0_CHECK)/wide/count.f: $(BUILD_C0)/access_count/count.f $(C0_CHECK)/wide/vct_write_band.v
	sed 's#^c0/rtl/vct_write_band.v$$#$(C0_CHECK)/wide/vct_write_band.v#' $< > $@
	grep -qx '$(C0_CHECK)/wide/vct_write_band.v' $@

c0-access-check-bad: $(C0_CHECK)/wide/count.f $(C0_CHECK)/runs.txt
	rm -rf $(C0_CHECK)/wide/runs
	@echo "c0 access check: enable widened to every cycle of a draining bank, the check must fail"
	@$(MAKE) --no-print-directory bench-runs BENCH_BUILD=$(C0_CHECK)/wide/runs BENCH_FILES=$< \
	BENCH_TOP=vct_access_count BENCH_RUNS=$(C0_CHECK)/runs.txt BENCH_LABEL=wide; \
	status=$$?; \
	caught=0; \
	for log in $$(find $(C0_CHECK)/wide/runs -name 'wide.*.log' | sort); do \
	    if grep -q '^BENCH PASS' $$log && grep -q 'access check: FAIL' $$log; then \
	        caught=$$((caught + 1)); \
	        echo "$$(basename $$log .log): bench passed, $$(grep -ho 'access check: FAIL.*' $$log)"; \
	    fi; \
	done; \
	if [ $$status -ne 0 ] && [ $$caught -gt 0 ]; then \
	    echo "c0 access check: PASS, the check failed $$caught runs that the bench passed"; \
	else \
	    echo "c0 access check: FAIL, the widened enable was not caught"; \
	    exit 1; \
	fi

# Power budget from the counts, the Liberty and the A0 sign-off power report
# The gates' cell comes from the C0 layout netlist once the layout is built.
C0_NETLIST ?= $(wildcard $(BUILD_C0)/final/vct.v)
C0_BUDGET = python3 c0/power_budget.py --counts c0/access_counts.tsv --report $(SIGNOFF_OUT)/vct-a0 \
	$(if $(C0_NETLIST),--netlist $(C0_NETLIST)) --output c0/power_budget.rst

c0-power-budget:
	$(C0_BUDGET)

c0-power-budget-check:
	$(C0_BUDGET) --check

# Sign-off groups of C0 that need only the sources
c0-signoff-front:
	signoff run $(SIGNOFF_CONFIG_C0) --only lock,design,bench --out $(SIGNOFF_OUT)/c0-front

c0-mutants:
	signoff run $(SIGNOFF_CONFIG_C0) --only mutants --out $(SIGNOFF_OUT)/c0-mutants

c0-coverage:
	signoff run $(SIGNOFF_CONFIG_C0) --only coverage --out $(SIGNOFF_OUT)/c0-coverage
