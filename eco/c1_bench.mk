# Stepping C1 bench, reference model and cases

# B0's bench and the released model stay as they are. C1 has its copies of them under BUILD_C1 with the
# patches of eco/ applied, beside the C1 RTL copy that eco/c1.mk makes.
BUILD_C1 ?= build/c1
C1_BENCH_PATCH := eco/c1_bench.patch
C1_MODEL_PATCH := eco/c1_model.patch

.PHONY: c1-tb c1-model c1-cases c1-bench c1-bench-bad c1-unit-write-band c1-xcheck

# Copy B0's patched bench and apply the C1 bench patch, which must apply without fuzz
$(BUILD_C1)/tb/.patched: $(BUILD_B0)/tb/.patched $(C1_BENCH_PATCH)
	rm -rf $(BUILD_C1)/tb
	mkdir -p $(BUILD_C1)
	cp -r $(BUILD_B0)/tb $(BUILD_C1)/tb
	rm -f $(BUILD_C1)/tb/.patched
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_C1) < $(C1_BENCH_PATCH)
	touch $@

c1-tb: $(BUILD_C1)/tb/.patched

# Copy the reference model and apply the C1 model patch
$(BUILD_C1)/model/.patched: model/vct_model.py $(C1_MODEL_PATCH)
	rm -rf $(BUILD_C1)/model
	mkdir -p $(BUILD_C1)/model
	cp model/vct_model.py $(BUILD_C1)/model/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_C1) < $(C1_MODEL_PATCH)
	touch $@

c1-model: $(BUILD_C1)/model/.patched

# Check the committed C1 cases against a fresh run of the patched model
c1-cases: $(BUILD_C1)/model/.patched
	python3 tests/cases/c1/generate.py --model $(BUILD_C1)/model --check

# Every run of eco/c1.design.json on the C1 RTL copy
c1-bench: $(BUILD_C1)/rtl/.patched $(BUILD_C1)/tb/.patched
	BUILD_C1=$(BUILD_C1) eco/run_c1_bench.sh

# The same runs on C0's sources, which have no FREEZE_OFF: the runs that use the bit must fail
c1-bench-bad: $(BUILD_C1)/tb/.patched
	BUILD_C1=$(BUILD_C1) eco/run_c1_bench.sh --sources c0

# Write-band unit bench on C1's band, which is C0's: B0's patched unit bench over rtl/ with the C0 and
# C1 files copied on top
C1_UNIT := $(BUILD_C1)/unit

$(C1_UNIT)/tree/.ready: $(wildcard rtl/*.v) $(C0_RTL) $(C1_RTL) $(BUILD_B0)/tb/.patched \
		$(BUILD_B0)/tests/unit/write_band/.patched
	rm -rf $(C1_UNIT)/tree
	mkdir -p $(C1_UNIT)/tree/tests/unit
	cp -r rtl $(C1_UNIT)/tree/rtl
	cp $(C0_RTL) $(C1_UNIT)/tree/rtl/
	cp $(C1_RTL) $(C1_UNIT)/tree/rtl/
	cp -r $(BUILD_B0)/tb $(C1_UNIT)/tree/tb
	cp -r $(BUILD_B0)/tests/unit/write_band $(C1_UNIT)/tree/tests/unit/
	touch $@

c1-unit-write-band: $(C1_UNIT)/tree/.ready
	BUILD_DIR=$(abspath $(C1_UNIT))/write_band SEEDS="1 2 3" $(C1_UNIT)/tree/tests/unit/write_band/run.sh

# Four-state check on the C1 RTL
$(BUILD_C1)/xcheck.f: eco/c1.design.json
	mkdir -p $(BUILD_C1)
	python3 -c 'import json, sys; copy = sys.argv[2]; \
	files = [copy + path[len("build/c1"):] if path.startswith("build/c1/") else path \
	for path in json.load(open(sys.argv[1]))["files"]]; \
	print("\n".join(files + ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v", \
	"tb/models/TIELOx1_ASAP7_75t_L.v", "tb/vct_tb.sv"]))' $< $(BUILD_C1) > $@

c1-xcheck: $(BUILD_C1)/rtl/.patched $(BUILD_C1)/xcheck.f
	$(MAKE) bench-xcheck BENCH_BUILD=$(BUILD_C1)/bench BENCH_FILES=$(BUILD_C1)/xcheck.f
