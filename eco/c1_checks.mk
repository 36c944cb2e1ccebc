# Steppings C1 and D1 checks

# Both layouts take the same checks, each against its own start: C1 against C0, D1 against D0. The
# equivalence runs take the register maps, since the spare flip-flops keep their spare names.
C1_REGISTER_MAP := eco/c1_register_map.txt
C1_REGISTER_MAP_BAD := eco/c1_register_map_bad.txt
D1_REGISTER_MAP := eco/c1_register_map_d1.txt
D1_REGISTER_MAP_BAD := eco/c1_register_map_d1_bad.txt
C1_ROUTED_SPEF ?= $(SIGNOFF_OUT)/vct-c1/parasitics/SS.spef
D1_ROUTED_SPEF ?= $(SIGNOFF_OUT)/vct-d1/parasitics/SS.spef

.PHONY: c1-checks d1-checks c1-routed-checks d1-routed-checks c1-equivalence c1-equivalence-bad d1-equivalence \
	d1-equivalence-bad c1-equivalence-rtl d1-equivalence-rtl c1-bad-inputs d1-bad-inputs

# Own checks of a final layout against its start
# scan shift through the new chains, base-layer XOR with the start's stream, the spares against the ECO's
# record, spare area and reach, SLVT share and the per-bank vector decode of the synthesis and the layout
# stepping, its build, the start's build
define freeze_off_checks
	scripts/run_check.sh $(1)_scan_shift env SCAN_DIR=$(2)/checks/scan_shift scripts/scan_shift.sh $(2)/final/vct.def
	scripts/run_check.sh $(1)_xor $(MAKE) xor XOR_A=$(3)/final/vct.gds XOR_B=$(2)/final/vct.gds XOR_DIR=$(2)/xor
	scripts/run_check.sh $(1)_spares_used python3 scripts/spares_used.py --def $(2)/final/vct.def \
	--record $(2)/eco/freeze_off_record.txt
	scripts/run_check.sh $(1)_spare_check env CHECK_DEF=$(2)/final/vct.def openroad -exit -no_splash scripts/spare_check.tcl
	scripts/run_check.sh $(1)_slvt_share env CHECK_DEF=$(2)/final/vct.def openroad -exit -no_splash scripts/slvt_share.tcl
	mkdir -p $(2)/checks
	scripts/run_check.sh $(1)_vector_decode env DECODE_NETLIST=$(2)/synth/vct.v \
	DECODE_TABLE=$(2)/checks/vector_decode_synth.tsv openroad -exit -no_splash scripts/vector_decode.tcl
	scripts/run_check.sh $(1)_vector_decode_final env DECODE_DEF=$(2)/final/vct.def \
	DECODE_TABLE=$(2)/checks/vector_decode_final.tsv openroad -exit -no_splash scripts/vector_decode.tcl
endef

c1-checks: $(BUILD_C1)/final/vct.gds $(BUILD_C1)/synth/vct.v $(BUILD_C0)/final/vct.gds
	$(call freeze_off_checks,c1,$(BUILD_C1),$(BUILD_C0))

d1-checks: $(BUILD_D1)/final/vct.gds $(BUILD_D1)/synth/vct.v $(BUILD_D0)/final/vct.gds
	$(call freeze_off_checks,d1,$(BUILD_D1),$(BUILD_D0))

# Checks on a sign-off run's extraction of the layout: P2 select reserve and the SRAM clock window
# The window is the specification's, 5 ps before to 30 ps after the register mean.
SRAM_WINDOW := -5 30

# stepping, its build, the sign-off's SS extraction
define freeze_off_routed_checks
	scripts/run_check.sh $(1)_p2_reserve_routed env P2_DEF=$(2)/final/vct.def P2_SPEF=$(3) P2_RUN=vct-$(1) \
	P2_CLOCK_TREE=1 openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh $(1)_sram_window env PATHS_DEF=$(2)/final/vct.def PATHS_SPEF=$(3) PATHS_CORNER=SS \
	PATHS_WINDOW="$(SRAM_WINDOW)" openroad -exit -no_splash scripts/sram_clock_paths.tcl
endef

c1-routed-checks: $(BUILD_C1)/final/vct.gds
	$(call freeze_off_routed_checks,c1,$(BUILD_C1),$(C1_ROUTED_SPEF))

d1-routed-checks: $(BUILD_D1)/final/vct.gds
	$(call freeze_off_routed_checks,d1,$(BUILD_D1),$(D1_ROUTED_SPEF))

# Prove the C1 synthesis equal to the C1 RTL, and both layout netlists equal to the C1 synthesis
# Each layout netlist is checked as a copy that takes the C1 synthesis's register names from its map,
# register by register against the C1 synthesis, with the CONFIG gate taken for the enable of the spare
# flop that holds FREEZE_OFF on a free pclk leaf. D1's make keeps the copied netlist (-o), as D0's does.
c1-equivalence: $(BUILD_C1)/synth/vct.v $(BUILD_C1)/final/vct.gds
	scripts/run_check.sh c1_equivalence_synth $(MAKE) equivalence-synth BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)"
	scripts/run_check.sh c1_equivalence $(MAKE) equivalence-mapped-paired BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_C1)/final/vct.v NETLIST_MAP=$(C1_REGISTER_MAP) EQUIVALENCE_GATES_AS_ENABLES=1

d1-equivalence: $(BUILD_D1)/synth/vct.v $(BUILD_D1)/final/vct.gds
	scripts/run_check.sh d1_equivalence $(MAKE) equivalence-mapped-paired BUILD=$(BUILD_D1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_D1)/final/vct.v NETLIST_MAP=$(D1_REGISTER_MAP) EQUIVALENCE_GATES_AS_ENABLES=1 -o $(BUILD_D1)/synth/vct.v

# Prove each layout netlist equal to the C1 RTL directly, outside make signoff
# On C1 this search found no relation between the registers within its 1800 s budget (exit 2).
c1-equivalence-rtl: $(BUILD_C1)/synth/vct.v $(BUILD_C1)/final/vct.gds
	scripts/run_check.sh c1_equivalence_rtl $(MAKE) equivalence-mapped BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_C1)/final/vct.v NETLIST_MAP=$(C1_REGISTER_MAP) EQUIVALENCE_GATES_AS_ENABLES=1

d1-equivalence-rtl: $(BUILD_D1)/synth/vct.v $(BUILD_D1)/final/vct.gds
	scripts/run_check.sh d1_equivalence_rtl $(MAKE) equivalence-mapped BUILD=$(BUILD_D1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_D1)/final/vct.v NETLIST_MAP=$(D1_REGISTER_MAP) EQUIVALENCE_GATES_AS_ENABLES=1 -o $(BUILD_D1)/synth/vct.v

# Bad input: the map with the pending and applied bits exchanged, which must differ
c1-equivalence-bad: $(BUILD_C1)/synth/vct.v $(BUILD_C1)/final/vct.gds
	$(MAKE) equivalence-mapped-bad BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_C1)/final/vct.v NETLIST_MAP_BAD=$(C1_REGISTER_MAP_BAD) EQUIVALENCE_GATES_AS_ENABLES=1

d1-equivalence-bad: $(BUILD_D1)/synth/vct.v $(BUILD_D1)/final/vct.gds
	$(MAKE) equivalence-mapped-bad BUILD=$(BUILD_D1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_D1)/final/vct.v NETLIST_MAP_BAD=$(D1_REGISTER_MAP_BAD) EQUIVALENCE_GATES_AS_ENABLES=1 -o $(BUILD_D1)/synth/vct.v

# Show the own checks failing on bad inputs, outside CI
# stepping, its build
define freeze_off_bad_inputs
	BAD_STEPPING=$(1) BAD_BUILD=$(2) BAD_SPEF=$(3) SRAM_WINDOW="$(SRAM_WINDOW)" scripts/c1_bad_inputs.sh
endef

c1-bad-inputs: $(BUILD_C1)/final/vct.gds
	$(call freeze_off_bad_inputs,c1,$(BUILD_C1),$(C1_ROUTED_SPEF))
	$(MAKE) xor-bad XOR_A=$(BUILD_C1)/final/vct.gds XOR_DIR=$(BUILD_C1)/xor

d1-bad-inputs: $(BUILD_D1)/final/vct.gds
	$(call freeze_off_bad_inputs,d1,$(BUILD_D1),$(D1_ROUTED_SPEF))
	$(MAKE) xor-bad XOR_A=$(BUILD_D1)/final/vct.gds XOR_DIR=$(BUILD_D1)/xor
