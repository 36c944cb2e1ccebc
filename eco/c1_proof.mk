# Stepping C1 lost-ready mutant proof

.PHONY: c1-mutant-proof

# Prove the candidate input's surviving mutant on the C1 sources, and show the proof failing with
# resets of a single edge
c1-mutant-proof: $(BUILD_C1)/rtl/.patched
	BUILD_DIR=$(abspath $(BUILD_C1))/unit/candidate_input tests/unit/candidate_input/run.sh --rtl $(BUILD_C1)/rtl
	BUILD_DIR=$(abspath $(BUILD_C1))/unit/candidate_input tests/unit/candidate_input/run.sh --bad --rtl $(BUILD_C1)/rtl
