# Tracker build

SHELL := /bin/bash
BUILD ?= build/vct
LANES ?= 8
SIGNOFF_CONFIG := signoff/vct.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci cases bench model signoff-front mutants coverage routed-signoff signoff checks bad-inputs clean

all: final

include tools/flow.mk
include tools/equivalence.mk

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

# Sign-off groups that need only the sources
signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/front

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Router markers, opens, shorts and slack of the routed layout
routed-signoff: final
	signoff run $(SIGNOFF_CONFIG) --only routing,slack --out $(SIGNOFF_OUT)/routed

# Own checks on the placed layout
CHECK_DEF ?= $(BUILD)/place/vct.def

checks: $(BUILD)/place/vct.odb
	scripts/run_check.sh floorplan env CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl
	scripts/run_check.sh p2_reserve env P2_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh slvt_share env CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/slvt_share.tcl
	scripts/run_check.sh spare_check env CHECK_DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/spare_check.tcl
	scripts/run_check.sh utilization openroad -exit -no_splash scripts/utilization.tcl
	scripts/run_check.sh scan_shift env SCAN_DIR=$(BUILD)/checks/scan_shift scripts/scan_shift.sh $(CHECK_DEF)

# Show each own check failing on a bad input, outside CI
bad-inputs: $(BUILD)/place/vct.odb
	scripts/bad_inputs.sh

# Everything CI runs on a landing
ci: cases signoff-front mutants coverage final equivalence checks early routed-signoff

# The whole sign-off from a clean build, outside CI
signoff: final equivalence checks
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
