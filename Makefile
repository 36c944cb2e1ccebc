# Tracker build

SHELL := /bin/bash
BUILD ?= build/vct
LANES ?= 8
SIGNOFF_CONFIG := signoff/vct.toml
SIGNOFF_CONFIG_B0 := signoff/vct-b0.toml
SIGNOFF_CONFIG_C0 := signoff/vct-c0.toml
SIGNOFF_CONFIG_D0 := signoff/vct-d0.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci cases bench model landing-model unit-write-band signoff-front mutants coverage mutant-proof routed-signoff \
	routed-checks signoff checks bad-inputs landing-rate-cases landing-rate landing-rate-bad port-skew-bad clean

all: final

# Delete a target whose recipe failed, so that a later run never takes a half-written stage for a whole one
.DELETE_ON_ERROR:

include tools/flow.mk
include tools/equivalence.mk
include tools/bench.mk
include flow/views.mk
include eco/b0.mk
include eco/b0_layout.mk
include c0/c0.mk
include c0/c0_layout.mk
include d0/d0_layout.mk
include d0/d0.mk
include eco/c1.mk
include eco/c1_bench.mk
include eco/c1_proof.mk
include c1/c1.mk

# Check the reference model and regenerate the committed cases
cases:
	python3 -m unittest discover -s tests/model -v
	python3 tests/cases/generate.py --check

# Run every bench run on the RTL
bench:
	tests/run_bench.sh

# Model-check the write band outside CI
model:
	model/murphi/run.sh

# Cycles a landing and a row of P0's old and new issue rules, and over every short repeating pattern
# The second run drops the hold and must fail on the seven-column stream alone.
landing-model:
	python3 model/landing_issue.py --patterns
	@echo "landing issue model without the hold, which must fail"
	@output=$$(python3 model/landing_issue.py --no-hold); status=$$?; echo "$$output"; \
	test $$status -eq 1 && echo "$$output" | grep -q '^FAIL stream 2b' \
	|| { echo "FAIL the landing issue model did not fail without the hold"; exit 1; }

# Write band unit bench on the A0 band
unit-write-band:
	BUILD_DIR=$(abspath $(BUILD))/unit/write_band tests/unit/write_band/run.sh

# Sign-off groups that need only the sources
signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/front

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Prove that the surviving mutant of the candidate input changes no output under resets of the
# specification's length, and show the proof failing with resets of a single edge
mutant-proof:
	tests/unit/candidate_input/run.sh
	tests/unit/candidate_input/run.sh --bad

# Router markers, opens, shorts and slack of the routed layout
routed-signoff: final
	signoff run $(SIGNOFF_CONFIG) --only routing,slack --out $(SIGNOFF_OUT)/routed

# Supply feeds at the crossings of the top's M8 straps with the block's M7 pins
# The straps of each rail repeat every 21.6 um, VDD from 5.4 um and VSS from 16.2 um above the south edge.
SUPPLY_FEEDS := --pitch 21.6 --offset VDD=5.4 --offset VSS=16.2

signoff/vct.sources.toml: $(BUILD)/place/vct.odb scripts/power_sources.py
	python3 scripts/power_sources.py --def $(BUILD)/place/vct.def $(SUPPLY_FEEDS) --output $@

# Own checks on the placed layout
CHECK_DEF ?= $(BUILD)/place/vct.def

checks: $(BUILD)/place/vct.odb $(BUILD)/global_route/vct.odb
	scripts/run_check.sh floorplan env CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl
	scripts/run_check.sh p2_reserve env P2_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh slvt_share env CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/slvt_share.tcl
	scripts/run_check.sh spare_check env CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/spare_check.tcl
	scripts/run_check.sh utilization openroad -exit -no_splash scripts/utilization.tcl
	scripts/run_check.sh scan_shift env SCAN_DIR=$(BUILD)/checks/scan_shift scripts/scan_shift.sh $(CHECK_DEF)
	scripts/run_check.sh power_sources python3 scripts/power_sources.py --def $(CHECK_DEF) $(SUPPLY_FEEDS) \
	--output signoff/vct.sources.toml --check
	scripts/run_check.sh route_overflow scripts/route_overflow.sh $(BUILD)/global_route
	scripts/pending_bounds_bad.sh $(BUILD)/global_route $(BUILD)/checks/bounds_bad
	scripts/stale_reports_bad.sh $(BUILD) $(BUILD)/checks/stale_reports
	scripts/vector_decode_bad.sh $(BUILD)/synth/vct.v $(BUILD)/checks/vector_decode_bad

# P2 select reserve on the routed layout, timed on the sign-off's extraction
ROUTED_SPEF ?= $(SIGNOFF_OUT)/routed/parasitics/SS.spef

routed-checks:
	scripts/run_check.sh p2_reserve_routed env P2_DEF=$(BUILD)/final/vct.def P2_SPEF=$(ROUTED_SPEF) P2_RUN=vct-a0 \
	P2_CLOCK_TREE=1 openroad -exit -no_splash scripts/p2_reserve.tcl

# Show each own check failing on a bad input, outside CI
bad-inputs: $(BUILD)/place/vct.odb
	scripts/bad_inputs.sh

# Landing rate of every stepping's sources in its own bench, outside CI
# The rate test of tests/landing_rate/bench.patch goes into a copy of A0's bench, and of B0's bench for B0
# and C0 (also D0's sources). C1 (also D1's) runs the rate test of its own bench. Each row may take W + 1
# cycles plus one for each landing that follows one into its bank by exactly 3 cycles at the front-end rate.
LANDING_RATE_STEPPINGS := a0 b0 c0 c1

.PHONY: $(addprefix landing-rate-,$(LANDING_RATE_STEPPINGS)) $(addprefix landing-rate-bad-,$(LANDING_RATE_STEPPINGS))

landing-rate-cases: $(BUILD_C1)/model/.patched
	python3 tests/landing_rate/generate.py --check --model $(BUILD_C1)/model --stepping A0 --stepping B0 --stepping C1

landing-rate: landing-rate-cases $(addprefix landing-rate-,$(LANDING_RATE_STEPPINGS))

landing-rate-a0:
	tests/landing_rate/run.sh a0

landing-rate-b0: $(BUILD_B0)/rtl/.patched $(BUILD_B0)/tb/.patched
	BUILD_B0=$(BUILD_B0) tests/landing_rate/run.sh b0

landing-rate-c0: $(BUILD_B0)/tb/.patched
	BUILD_B0=$(BUILD_B0) tests/landing_rate/run.sh c0

landing-rate-c1: $(BUILD_C1)/rtl/.patched $(BUILD_C1)/tb/.patched
	BUILD_C1=$(BUILD_C1) tests/landing_rate/run.sh c1

# The same runs on copies of the sources with the landing path of before the mend put back, each of
# which must fail on its cycles a row alone
landing-rate-bad: $(addprefix landing-rate-bad-,$(LANDING_RATE_STEPPINGS))

landing-rate-bad-a0:
	tests/landing_rate/run.sh a0 --bad

landing-rate-bad-b0: $(BUILD_B0)/rtl/.patched $(BUILD_B0)/tb/.patched
	BUILD_B0=$(BUILD_B0) tests/landing_rate/run.sh b0 --bad

landing-rate-bad-c0: $(BUILD_B0)/tb/.patched
	BUILD_B0=$(BUILD_B0) tests/landing_rate/run.sh c0 --bad

landing-rate-bad-c1: $(BUILD_C1)/rtl/.patched $(BUILD_C1)/tb/.patched
	BUILD_C1=$(BUILD_C1) tests/landing_rate/run.sh c1 --bad

# Show the port-skew goal failing on a copy of the C0 layout with one port register clocked late, outside CI
# A buffer before that register's clock pin puts it just over 30 ps after the mean clock arrival at SS,
# which the sign-off's own bar of 5 % of the period still passes. The target passes only where the
# sign-off run fails the goal.
PORT_SKEW_BAD := $(BUILD_C0)/bad/port_skew
PORT_SKEW_BAD_OUT := $(SIGNOFF_OUT)/port-skew-bad

port-skew-bad: $(BUILD_C0)/final/vct.gds
	rm -rf $(PORT_SKEW_BAD)
	mkdir -p $(PORT_SKEW_BAD)/synth
	ln -s $(abspath $(BUILD_C0)/synth/vct.v) $(PORT_SKEW_BAD)/synth/vct.v
	set -o pipefail; env BUILD_DIR=$(BUILD_C0) SDC_FILE=constraints/func.sdc BAD_DIR=$(PORT_SKEW_BAD) \
	$(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/port_skew_bad.tcl 2>&1 | tee $(PORT_SKEW_BAD)/layout.log
	set -o pipefail; $(STREAM) -zz -r flow/gds.py -rd def_path=$(PORT_SKEW_BAD)/final/vct.def \
	-rd gds_path=$(PORT_SKEW_BAD)/final/vct.gds 2>&1 | tee $(PORT_SKEW_BAD)/gds.log
	signoff run $(SIGNOFF_CONFIG_C0) --only clocks,goals -D c0=$(PORT_SKEW_BAD) --out $(PORT_SKEW_BAD_OUT); \
	python3 scripts/goal_result.py $(PORT_SKEW_BAD_OUT)/report.json port_skew_ns fail

# Everything CI runs on a landing
ci: cases c1-cases c1-bench signoff-front mutants coverage final equivalence checks early routed-signoff routed-checks

# The whole sign-off of every stepping from a clean build, outside CI
# A0 is signed off first, then B0 from its ECO on A0's routed database, then C0 and D0, and last C1 and D1,
# each with the release bars, under which nothing may be open. The equivalence checks run before the
# sign-offs, so that no sign-off shares the machine with them: under load a mutant's equivalence proof was
# cut short once (run r34). Every check runs, and the target fails at the end if any of them failed.

signoff: final b0 b0-synth b0-tb c0-final d0-final c1 d1 c1-tb
	status=0; \
	$(MAKE) equivalence checks bench-xcheck b0-checks mutant-proof unit-write-band b0-unit-write-band || status=1; \
	$(MAKE) c0-checks c0-final-scan c0-vector-decode c0-xcheck c0-access-check c0-access-check-bad c0-unit-write-band \
		|| status=1; \
	$(MAKE) d0-checks d0-final-scan d0-vector-decode d0-bad-inputs || status=1; \
	$(MAKE) c1-cases c1-bench c1-bench-bad landing-rate landing-rate-bad c1-unit-write-band c1-xcheck c1-access-check c1-access-check-bad c1-mutant-proof c1-checks d1-checks || status=1; \
	{ $(MAKE) b0-equivalence && $(MAKE) b0-equivalence-bad && $(MAKE) c0-equivalence && $(MAKE) d0-equivalence \
		&& $(MAKE) c1-equivalence && $(MAKE) d1-equivalence; } > $(BUILD)/logs/equivalence-steppings.log 2>&1 \
		|| status=1; \
	grep -E '^(check|equivalence): ' $(BUILD)/logs/equivalence-steppings.log; \
	signoff run $(SIGNOFF_CONFIG) --release || status=1; \
	$(MAKE) routed-checks ROUTED_SPEF=$(SIGNOFF_OUT)/vct-a0/parasitics/SS.spef || status=1; \
	$(MAKE) c0-power-budget-check || status=1; \
	signoff run $(SIGNOFF_CONFIG_B0) --release || status=1; \
	signoff run $(SIGNOFF_CONFIG_C0) --release || status=1; \
	$(MAKE) c0-routed-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG_D0) --release || status=1; \
	$(MAKE) d0-routed-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG_C1) --release || status=1; \
	$(MAKE) c1-routed-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG_D1) --release || status=1; \
	$(MAKE) d1-routed-checks c1-bad-inputs d1-bad-inputs || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
