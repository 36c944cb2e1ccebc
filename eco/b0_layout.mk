# Stepping B0 layout

# B0 is a metal-only ECO on the A0 routed database, filled and streamed as A0 is. The stage folders
# under BUILD_B0 hold the B0 runs of the same stage scripts, and each stage removes its old files first.
BUILD_B0 ?= build/b0
A0_ROUTED := $(BUILD)/eco/vct.odb
B0_STAMPS := $(BUILD_B0)/stamps

.PHONY: b0

# Rewire the spares on the A0 routed database
# The stage scripts take their build folder from BUILD and BUILD_DIR, so both point at BUILD_B0 for the
# B0 targets alone. They are private, so that A0 prerequisites made on the way keep their own folder.
$(B0_STAMPS)/eco.sum: $(A0_ROUTED) flow/b0_eco.tcl flow/setup.tcl flow/corners.tcl FORCE
	$(refresh_stamp)

$(BUILD_B0)/eco/vct.odb: private override BUILD = $(BUILD_B0)
$(BUILD_B0)/eco/vct.odb: private export BUILD_DIR = $(BUILD_B0)
$(BUILD_B0)/eco/vct.odb: private export B0_START = $(A0_ROUTED)
$(BUILD_B0)/eco/vct.odb: $(B0_STAMPS)/eco.sum
	$(call clear_stage,$(BUILD_B0)/eco)
	$(call LAYOUT_RUN,b0_eco)

# Fill and write the final views
$(B0_STAMPS)/final.sum: $(BUILD_B0)/eco/vct.odb flow/finish.tcl flow/setup.tcl FORCE
	$(refresh_stamp)

$(BUILD_B0)/final/vct.odb: private override BUILD = $(BUILD_B0)
$(BUILD_B0)/final/vct.odb: private export BUILD_DIR = $(BUILD_B0)
$(BUILD_B0)/final/vct.odb: $(B0_STAMPS)/final.sum
	$(call clear_stage,$(BUILD_B0)/final)
	$(call LAYOUT_RUN,finish)

# Stream the layout
$(B0_STAMPS)/gds.sum: $(BUILD_B0)/final/vct.odb flow/gds.py FORCE
	$(refresh_stamp)

$(BUILD_B0)/final/vct.gds: $(B0_STAMPS)/gds.sum
	set -o pipefail; /usr/bin/time -f 'gds: %e s' -a -o $(BUILD_B0)/logs/times.txt \
	$(STREAM) -zz -r flow/gds.py -rd def_path=$(BUILD_B0)/final/vct.def -rd gds_path=$@ 2>&1 | tee $(BUILD_B0)/logs/gds.log

b0: $(BUILD_B0)/final/vct.gds

# Synthesize the B0 RTL for the sign-off's comparison of the B0 layout
B0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/b0.design.json"))["files"]))')

.PHONY: b0-synth b0-equivalence b0-equivalence-bad b0-checks

b0-synth: $(BUILD_B0)/rtl/.patched
	$(MAKE) synth BUILD=$(BUILD_B0) RTL_FILES="$(B0_RTL_FILES)"

# Prove the B0 netlists equal to the B0 RTL
# The layout netlist is checked as a copy that takes the B0 synthesis's register names from the map, once
# against the RTL and once register by register against the B0 synthesis. The layout keeps its own names.
B0_REGISTER_MAP := eco/b0_register_map.txt
B0_REGISTER_MAP_BAD := eco/b0_register_map_bad.txt

# Before a proof, each spare flip-flop that a map names must be one that B0's ECO used, as its record lists
# them: a spare that the ECO left free has no partner, and the proof then ends without an answer.
B0_MAP_CHECK = awk 'FNR == NR { if ($$0 ~ /^Spare cells used/) used_list = 1; else if ($$0 == "") used_list = 0; \
	else if (used_list) used[$$1] = 1; next } \
	/^spare_/ && !($$1 in used) { print "b0 map: $(1) names " $$1 ", which the B0 ECO record does not list as used"; \
	bad = 1 } END { exit bad }' $(BUILD_B0)/eco/b0_record.txt $(1)

b0-equivalence: b0-synth $(BUILD_B0)/final/vct.gds
	$(call B0_MAP_CHECK,$(B0_REGISTER_MAP))
	$(MAKE) equivalence-synth BUILD=$(BUILD_B0) RTL_FILES="$(B0_RTL_FILES)"
	scripts/run_check.sh b0_equivalence $(MAKE) equivalence-mapped BUILD=$(BUILD_B0) RTL_FILES="$(B0_RTL_FILES)" \
	NETLIST=$(BUILD_B0)/final/vct.v NETLIST_MAP=$(B0_REGISTER_MAP)

# Bad input: the map with the names of STATUS.FROZEN and STATUS.DROPPED exchanged, which must differ
b0-equivalence-bad: b0-synth $(BUILD_B0)/final/vct.gds
	$(call B0_MAP_CHECK,$(B0_REGISTER_MAP_BAD))
	$(MAKE) equivalence-mapped-bad BUILD=$(BUILD_B0) RTL_FILES="$(B0_RTL_FILES)" \
	NETLIST=$(BUILD_B0)/final/vct.v NETLIST_MAP_BAD=$(B0_REGISTER_MAP_BAD)

# Own checks of the B0 layout: scan shift with the new chain lengths, the four-state check on the B0
# RTL, and the base-layer XOR against A0
$(BUILD_B0)/bench.f: tb/bench.f $(BUILD_B0)/rtl/.patched
	sed -e 's#^rtl/#$(BUILD_B0)/rtl/#' tb/bench.f > $@

b0-checks: $(BUILD_B0)/final/vct.gds $(BUILD_B0)/bench.f
	scripts/run_check.sh b0_scan_shift env SCAN_DIR=$(BUILD_B0)/checks/scan_shift scripts/scan_shift.sh $(BUILD_B0)/final/vct.def
	scripts/run_check.sh b0_xcheck $(MAKE) bench-xcheck BENCH_BUILD=$(BUILD_B0)/bench BENCH_FILES=$(BUILD_B0)/bench.f
	scripts/run_check.sh b0_xor $(MAKE) xor XOR_B=$(BUILD_B0)/final/vct.gds XOR_DIR=$(BUILD_B0)/xor
