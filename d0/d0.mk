# Derivative D0 checks

.PHONY: d0-checks d0-routed-checks d0-final-scan d0-vector-decode d0-equivalence d0-bad-inputs

ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_D0)))

# Supply feeds of D0's own outline, at the crossings of the top's M8 straps with its M7 pins
signoff/vct-d0.sources.toml: $(BUILD_D0)/place/vct.odb scripts/power_sources.py
	python3 scripts/power_sources.py --def $(BUILD_D0)/place/vct.def $(SUPPLY_FEEDS) --output $@

# Own checks of the placed layout, with D0's values
# D0 is judged at 70 +- 1 % utilization at the spares stage, and by the floorplan check's D0 profile.
D0_CHECK_DEF ?= $(BUILD_D0)/place/vct.def

d0-checks: $(BUILD_D0)/place/vct.odb $(BUILD_D0)/global_route/vct.odb
	scripts/run_check.sh d0_floorplan env CHECK_DEF=$(D0_CHECK_DEF) FLOORPLAN_PROFILE=d0 \
	openroad -exit -no_splash scripts/check_floorplan.tcl
	scripts/run_check.sh d0_p2_reserve env P2_DEF=$(D0_CHECK_DEF) openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh d0_slvt_share env CHECK_DEF=$(D0_CHECK_DEF) openroad -exit -no_splash scripts/slvt_share.tcl
	scripts/run_check.sh d0_spare_check env CHECK_DEF=$(D0_CHECK_DEF) openroad -exit -no_splash scripts/spare_check.tcl
	scripts/run_check.sh d0_utilization env BUILD_DIR=$(BUILD_D0) UTILIZATION_TARGET=70 UTILIZATION_TOLERANCE=1 \
	openroad -exit -no_splash scripts/utilization.tcl
	scripts/run_check.sh d0_scan_shift env SCAN_DIR=$(BUILD_D0)/checks/scan_shift scripts/scan_shift.sh $(D0_CHECK_DEF)
	scripts/run_check.sh d0_power_sources python3 scripts/power_sources.py --def $(D0_CHECK_DEF) $(SUPPLY_FEEDS) \
	--output signoff/vct-d0.sources.toml --check
	scripts/run_check.sh d0_route_overflow scripts/route_overflow.sh $(BUILD_D0)/global_route

# P2 select reserve and SRAM clock window on the routed layout, timed on the sign-off's extraction
D0_ROUTED_SPEF ?= $(SIGNOFF_OUT)/vct-d0/parasitics/SS.spef

d0-routed-checks: $(BUILD_D0)/final/vct.gds
	$(call routed_checks,d0,$(BUILD_D0),$(D0_ROUTED_SPEF))

# Scan shift of the final chains, as the tree left them
d0-final-scan: $(BUILD_D0)/final/vct.gds
	scripts/run_check.sh d0_scan_shift_final env SCAN_DIR=$(BUILD_D0)/checks/scan_shift_final scripts/scan_shift.sh \
	$(BUILD_D0)/final/vct.def

# Keep each bank's valid-vector set logic to its own bank, in the synthesis netlist and the final layout
d0-vector-decode: $(BUILD_D0)/final/vct.gds
	mkdir -p $(BUILD_D0)/checks
	scripts/run_check.sh d0_vector_decode env DECODE_NETLIST=$(BUILD_D0)/synth/vct.v \
	DECODE_TABLE=$(BUILD_D0)/checks/vector_decode_synth.tsv openroad -exit -no_splash scripts/vector_decode.tcl
	scripts/run_check.sh d0_vector_decode_final env DECODE_DEF=$(BUILD_D0)/final/vct.def \
	DECODE_TABLE=$(BUILD_D0)/checks/vector_decode_final.tsv openroad -exit -no_splash scripts/vector_decode.tcl

# Prove the D0 layout netlist equal to the C0 RTL
# The make below must keep the copied netlist (-o): with BUILD at BUILD_D0 it knows only the synthesis
# rule, and D0's build holds no synthesis stamp, so it would synthesize the netlist again.
# The proof is guided, as C0's is, by the stages of the synthesis run that wrote the netlist, so C0's are
# copied beside the netlist first.
d0-equivalence: $(BUILD_D0)/final/vct.gds
	rm -rf $(BUILD_D0)/synth/stages
	cp -r $(BUILD_C0)/synth/stages $(BUILD_D0)/synth/stages
	scripts/run_check.sh d0_equivalence $(MAKE) equivalence-netlist BUILD=$(BUILD_D0) RTL_FILES="$(C0_RTL_FILES)" \
	NETLIST=$(BUILD_D0)/final/vct.v -o $(BUILD_D0)/synth/vct.v

# Show D0's values failing on bad inputs, and A0's passing on C0, outside CI
d0-bad-inputs: $(BUILD_D0)/place/vct.odb $(BUILD_C0)/place/vct.odb
	BUILD_D0=$(BUILD_D0) BUILD_C0=$(BUILD_C0) scripts/d0_bad_inputs.sh

endif
