# Steppings C1 and D1 sources

# C1 takes every C0 source that c1/rtl/ does not replace. The folder under BUILD_C1 holds the whole set,
# which eco/c1.design.json names at its default place, so the bench, proofs and synthesis read one folder.
BUILD_C1 ?= build/c1
C1_RTL := $(wildcard c1/rtl/*.v)
C0_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("c0/c0.design.json"))["files"]))')
C1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/c1.design.json"))["files"]))')

.PHONY: c1-rtl c1-synth

# Copy C0's sources and C1's own files over them
$(BUILD_C1)/rtl/.patched: $(C0_SOURCES) $(C1_RTL)
	rm -rf $(BUILD_C1)/rtl
	mkdir -p $(BUILD_C1)/rtl
	cp $(C0_SOURCES) $(BUILD_C1)/rtl/
	cp $(C1_RTL) $(BUILD_C1)/rtl/
	touch $@

c1-rtl: $(BUILD_C1)/rtl/.patched

c1-synth: $(BUILD_C1)/rtl/.patched
	$(MAKE) synth BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)"
