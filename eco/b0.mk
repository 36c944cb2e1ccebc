# Stepping B0 sources and bench

# The A0 sources stay as frozen. B0 is their copy under BUILD_B0 with the patches of eco/ applied,
# and eco/b0.design.json names the copy at its default place.
BUILD_B0 ?= build/b0
B0_RTL_PATCH := eco/b0_rtl.patch
B0_BENCH_PATCH := eco/b0_bench.patch
B0_APB_UNIT_PATCH := eco/b0_apb_unit.patch
B0_WRITE_BAND_UNIT_PATCH := eco/b0_write_band_unit.patch

.PHONY: b0-rtl b0-tb b0-bench b0-unit-apb b0-unit-write-band b0-cases

# Copy rtl/ and apply the RTL patch, which must apply without fuzz
$(BUILD_B0)/rtl/.patched: $(wildcard rtl/*.v) $(B0_RTL_PATCH)
	rm -rf $(BUILD_B0)/rtl
	mkdir -p $(BUILD_B0)
	cp -r rtl $(BUILD_B0)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_B0) < $(B0_RTL_PATCH)
	touch $@

b0-rtl: $(BUILD_B0)/rtl/.patched

# Copy the bench and its models and apply the bench patch
$(BUILD_B0)/tb/.patched: $(wildcard tb/*.sv tb/models/*.v) $(B0_BENCH_PATCH)
	rm -rf $(BUILD_B0)/tb
	mkdir -p $(BUILD_B0)
	cp -r tb $(BUILD_B0)/tb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_B0) < $(B0_BENCH_PATCH)
	touch $@

b0-tb: $(BUILD_B0)/tb/.patched

# Every run of eco/b0.design.json on the B0 copy, as the A0 bench runs on rtl/
b0-bench: $(BUILD_B0)/rtl/.patched $(BUILD_B0)/tb/.patched
	BUILD_B0=$(BUILD_B0) eco/run_b0_bench.sh

# Register and crossing unit bench on the B0 copy, with its own script run inside the copy
$(BUILD_B0)/tests/unit/apb/.patched: $(wildcard tests/unit/apb/*.sv tests/unit/apb/*.f tests/unit/apb/*.sh tests/unit/apb/metastable/*.v) $(B0_APB_UNIT_PATCH)
	rm -rf $(BUILD_B0)/tests/unit/apb
	mkdir -p $(BUILD_B0)/tests/unit
	cp -r tests/unit/apb $(BUILD_B0)/tests/unit/apb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_B0) < $(B0_APB_UNIT_PATCH)
	touch $@

b0-unit-apb: $(BUILD_B0)/rtl/.patched $(BUILD_B0)/tb/.patched $(BUILD_B0)/tests/unit/apb/.patched
	$(BUILD_B0)/tests/unit/apb/run.sh $(abspath $(BUILD_B0))/unit/apb

# Write band unit bench on the B0 copy, the same way
$(BUILD_B0)/tests/unit/write_band/.patched: $(wildcard tests/unit/write_band/*.sv tests/unit/write_band/*.sh) $(B0_WRITE_BAND_UNIT_PATCH)
	rm -rf $(BUILD_B0)/tests/unit/write_band
	mkdir -p $(BUILD_B0)/tests/unit
	cp -r tests/unit/write_band $(BUILD_B0)/tests/unit/write_band
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_B0) < $(B0_WRITE_BAND_UNIT_PATCH)
	touch $@

b0-unit-write-band: $(BUILD_B0)/rtl/.patched $(BUILD_B0)/tb/.patched $(BUILD_B0)/tests/unit/write_band/.patched
	BUILD_DIR=$(abspath $(BUILD_B0))/unit/write_band $(BUILD_B0)/tests/unit/write_band/run.sh

# Check the B0 model against its committed cases
b0-cases:
	python3 tests/cases/generate.py --stepping B0 --check
