# Steppings C1 and D1 sources

# C0's sources stay as released. C1 is their copy under BUILD_C1, in one folder, with the RTL patch of
# eco/ applied, and eco/c1.design.json names the copy at its default place.
BUILD_C1 ?= build/c1
C1_RTL_PATCH := eco/c1_rtl.patch
C0_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("c0/c0.design.json"))["files"]))')
C1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/c1.design.json"))["files"]))')

.PHONY: c1-rtl c1-synth

# Copy C0's sources and apply the RTL patch, which must apply without fuzz
$(BUILD_C1)/rtl/.patched: $(C0_SOURCES) $(C1_RTL_PATCH)
	rm -rf $(BUILD_C1)/rtl
	mkdir -p $(BUILD_C1)/rtl
	cp $(C0_SOURCES) $(BUILD_C1)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_C1) < $(C1_RTL_PATCH)
	touch $@

c1-rtl: $(BUILD_C1)/rtl/.patched

# Synthesize the C1 RTL with A0's script and settings, for the sign-off's comparison of both layouts
c1-synth: $(BUILD_C1)/rtl/.patched
	$(MAKE) synth BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)"
