# Steppings C1 and D1 layout and checks

# C1 is laid out by C0's rules and D1 by D0's, each in a make of its own in which the C0 and D0 folders
# point at C1's and D1's and the RTL is C1's. C0 and D0 keep their own folders in this make.
BUILD_D1 ?= build/d1
SIGNOFF_CONFIG_C1 := signoff/vct-c1.toml
SIGNOFF_CONFIG_D1 := signoff/vct-d1.toml
C1_ROUTED_SPEF ?= $(SIGNOFF_OUT)/vct-c1/parasitics/SS.spef
D1_ROUTED_SPEF ?= $(SIGNOFF_OUT)/vct-d1/parasitics/SS.spef

C1_MAKE = $(MAKE) BUILD_C0=$(BUILD_C1) C0_RTL_FILES="$(C1_RTL_FILES)" SIGNOFF_CONFIG_C0=$(SIGNOFF_CONFIG_C1)
D1_MAKE = $(MAKE) BUILD_C0=$(BUILD_C1) BUILD_D0=$(BUILD_D1) C0_RTL_FILES="$(C1_RTL_FILES)" \
	SIGNOFF_CONFIG_D0=$(SIGNOFF_CONFIG_D1)

C1_STAGES := floorplan place clock-tree global-route detail-route eco final early
D1_STAGES := floorplan place clock-tree global-route detail-route eco final early

.PHONY: c1 d1 $(addprefix c1-,$(C1_STAGES)) $(addprefix d1-,$(D1_STAGES)) c1-picture d1-picture c1-checks \
	d1-checks c1-routed-checks d1-routed-checks c1-equivalence d1-equivalence c1-bad-inputs d1-bad-inputs

# Each stage up to GDS, from C1's RTL copy
$(addprefix c1-,$(C1_STAGES)): $(BUILD_C1)/rtl/.patched
	$(C1_MAKE) $(patsubst c1-%,c0-%,$@)

$(addprefix d1-,$(D1_STAGES)): $(BUILD_C1)/rtl/.patched
	$(D1_MAKE) $(patsubst d1-%,d0-%,$@)

c1: c1-final
d1: d1-final

# Layout pictures
c1-picture: c1-final
	@mkdir -p $(BUILD_C1)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_C1)/place/vct.def PICTURE_FILE=$(BUILD_C1)/pictures/placed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_C1)/final/vct.def PICTURE_FILE=$(BUILD_C1)/pictures/routed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_C1)/final/vct.def PICTURE_FILE=doc/images/c1_routed_small.png \
	PICTURE_RESOLUTION=0.6 $(VIEWER) -exit -no_splash flow/picture.tcl

d1-picture: d1-final
	@mkdir -p $(BUILD_D1)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_D1)/place/vct.def PICTURE_FILE=$(BUILD_D1)/pictures/placed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_D1)/final/vct.def PICTURE_FILE=$(BUILD_D1)/pictures/routed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl

# Own checks, as C0's and D0's, of the placed and the final layout
# stepping, build folder, floorplan profile and utilization target (empty for A0's)
define layout_checks
	scripts/run_check.sh $(1)_floorplan env CHECK_DEF=$(2)/place/vct.def $(if $(3),FLOORPLAN_PROFILE=$(3)) \
	openroad -exit -no_splash scripts/check_floorplan.tcl
	scripts/run_check.sh $(1)_p2_reserve env P2_DEF=$(2)/place/vct.def openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh $(1)_slvt_share env CHECK_DEF=$(2)/place/vct.def openroad -exit -no_splash scripts/slvt_share.tcl
	scripts/run_check.sh $(1)_spare_check env CHECK_DEF=$(2)/place/vct.def openroad -exit -no_splash scripts/spare_check.tcl
	scripts/run_check.sh $(1)_utilization env BUILD_DIR=$(2) $(if $(4),UTILIZATION_TARGET=$(4) UTILIZATION_TOLERANCE=1) \
	openroad -exit -no_splash scripts/utilization.tcl
	scripts/run_check.sh $(1)_scan_shift env SCAN_DIR=$(2)/checks/scan_shift scripts/scan_shift.sh $(2)/place/vct.def
	scripts/run_check.sh $(1)_route_overflow scripts/route_overflow.sh $(2)/global_route
	scripts/run_check.sh $(1)_scan_shift_final env SCAN_DIR=$(2)/checks/scan_shift_final scripts/scan_shift.sh \
	$(2)/final/vct.def
	mkdir -p $(2)/checks
	scripts/run_check.sh $(1)_vector_decode env DECODE_NETLIST=$(2)/synth/vct.v \
	DECODE_TABLE=$(2)/checks/vector_decode_synth.tsv openroad -exit -no_splash scripts/vector_decode.tcl
	scripts/run_check.sh $(1)_vector_decode_final env DECODE_DEF=$(2)/final/vct.def \
	DECODE_TABLE=$(2)/checks/vector_decode_final.tsv openroad -exit -no_splash scripts/vector_decode.tcl
endef

c1-checks: c1-final
	$(call layout_checks,c1,$(BUILD_C1),,)
	scripts/run_check.sh c1_power_sources python3 scripts/power_sources.py --def $(BUILD_C1)/place/vct.def \
	$(SUPPLY_FEEDS) --output signoff/vct.sources.toml --check

# D1's spares stage is held to 71 % +- 1 %, since C1's netlist fills D0's core to 71.0 % where C0's filled
# it to 70.5 % (Tracker specification, Steppings C1 and D1)
d1-checks: d1-final
	$(call layout_checks,d1,$(BUILD_D1),d0,71)
	scripts/run_check.sh d1_power_sources python3 scripts/power_sources.py --def $(BUILD_D1)/place/vct.def \
	$(SUPPLY_FEEDS) --output signoff/vct-d0.sources.toml --check

# Checks on a sign-off run's extraction: routed_checks of c0/c0_layout.mk

c1-routed-checks: c1-final
	$(call routed_checks,c1,$(BUILD_C1),$(C1_ROUTED_SPEF))

d1-routed-checks: d1-final
	$(call routed_checks,d1,$(BUILD_D1),$(D1_ROUTED_SPEF))

# Show the routed checks failing on bad inputs: the P2 reserve timed on the other layout's extraction,
# and the SRAM clocks held to a window 10 ps shorter at its late end
# stepping, build folder, its extraction, the other layout's extraction
define routed_bad_inputs
	scripts/expect_failure.sh $(1)_p2_reserve_other_spef env P2_DEF=$(2)/final/vct.def P2_SPEF=$(4) P2_RUN=vct-$(1) \
	P2_CLOCK_TREE=1 openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/expect_failure.sh $(1)_sram_window_short env PATHS_DEF=$(2)/final/vct.def PATHS_SPEF=$(3) \
	PATHS_CORNER=SS PATHS_WINDOW="-5 20" openroad -exit -no_splash scripts/sram_clock_paths.tcl
endef

c1-bad-inputs: c1-final
	$(call routed_bad_inputs,c1,$(BUILD_C1),$(C1_ROUTED_SPEF),$(D1_ROUTED_SPEF))

d1-bad-inputs: d1-final
	$(call routed_bad_inputs,d1,$(BUILD_D1),$(D1_ROUTED_SPEF),$(C1_ROUTED_SPEF))

# Prove C1's synthesis and C1's layout netlist equal to the C1 RTL, and D1's layout netlist equal to C1's
# synthesis netlist with the registers paired by name
# The direct proof of D1's layout netlist against the RTL found no relation between the registers within
# its 1,800 s (run r42), so D1 takes the step through the synthesis netlist, whose registers its layout
# keeps by name. D1's make keeps the copied netlist (-o), as D0's does.
c1-equivalence: c1-final
	scripts/run_check.sh c1_equivalence_synth $(MAKE) equivalence-synth BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)"
	scripts/run_check.sh c1_equivalence $(MAKE) equivalence-netlist BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)" \
	NETLIST=$(BUILD_C1)/final/vct.v

d1-equivalence: d1-final
	scripts/run_check.sh d1_equivalence $(MAKE) d1-equivalence-paired BUILD=$(BUILD_D1) RTL_FILES="$(C1_RTL_FILES)" \
	-o $(BUILD_D1)/synth/vct.v

.PHONY: d1-equivalence-paired
d1-equivalence-paired: $(EQUIVALENCE_DEPENDS) $(BUILD_D1)/final/vct.v
	$(call EQUIVALENCE_RUN,$(BUILD_D1)/final/vct.v,paired,,0,$(BUILD)/synth/vct.v)

# SRAM accesses of the C1 RTL, each held to its reason, in every run of the C1 bench
# C1 takes C0's write band, whose landings leave from the first P0 slot alone, so C0's checker serves
# unchanged.
C1_CHECK := $(BUILD_C1)/c1_access_check

$(C1_CHECK)/count.f: eco/c1.design.json c0/access_count.sv
	mkdir -p $(@D)
	python3 -c 'import json, sys; copy = sys.argv[2]; \
	files = [copy + path[len("build/c1"):] if path.startswith("build/c1/") else path \
	for path in json.load(open(sys.argv[1]))["files"]]; \
	print("\n".join(files + ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v", \
	copy + "/tb/vct_tb.sv", "c0/access_count.sv"]))' $< $(BUILD_C1) > $@

$(C1_CHECK)/runs.txt: eco/c1.design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

.PHONY: c1-access-check
c1-access-check: $(BUILD_C1)/rtl/.patched $(BUILD_C1)/tb/.patched $(C1_CHECK)/count.f $(C1_CHECK)/runs.txt
	rm -rf $(C1_CHECK)/good
	$(MAKE) --no-print-directory bench-runs BENCH_BUILD=$(C1_CHECK)/good BENCH_FILES=$(C1_CHECK)/count.f \
	BENCH_TOP=vct_access_count BENCH_RUNS=$(C1_CHECK)/runs.txt BENCH_LABEL=check
	@passed=0; \
	for log in $$(find $(C1_CHECK)/good -name 'check.*.log' | sort); do \
	    verdict=$$(grep -h '^access check: PASS' $$log); \
	    echo "$$(basename $$log .log): $${verdict:-no verdict}"; \
	    [ -n "$$verdict" ] && passed=$$((passed + 1)); \
	done; \
	runs=$$(grep -c . $(C1_CHECK)/runs.txt); \
	if [ $$passed -ne $$runs ]; then echo "c1 access check: FAIL, $$passed of $$runs runs passed"; exit 1; fi; \
	echo "c1 access check: PASS, $$runs runs"

# Show the C1 check failing on C1's write band with its enable widened to every cycle of a draining
# bank, as C0's bad input does
$(C1_CHECK)/wide/vct_write_band.v: $(BUILD_C1)/rtl/.patched
	mkdir -p $(@D)
	sed 's/(drain_here\[b\] & drain_room)/drain_here[b]/' $(BUILD_C1)/rtl/vct_write_band.v > $@
	@if cmp -s $(BUILD_C1)/rtl/vct_write_band.v $@; then echo "c1 access check: the enable term to widen was not found"; rm $@; exit 1; fi

$(C1_CHECK)/wide/count.f: $(C1_CHECK)/count.f $(C1_CHECK)/wide/vct_write_band.v
	sed 's#^$(BUILD_C1)/rtl/vct_write_band.v$$#$(C1_CHECK)/wide/vct_write_band.v#' $< > $@
	grep -qx '$(C1_CHECK)/wide/vct_write_band.v' $@

.PHONY: c1-access-check-bad
c1-access-check-bad: $(BUILD_C1)/rtl/.patched $(BUILD_C1)/tb/.patched $(C1_CHECK)/wide/count.f $(C1_CHECK)/runs.txt
	rm -rf $(C1_CHECK)/wide/runs
	@echo "c1 access check: enable widened to every cycle of a draining bank, the check must fail"
	@$(MAKE) --no-print-directory bench-runs BENCH_BUILD=$(C1_CHECK)/wide/runs BENCH_FILES=$(C1_CHECK)/wide/count.f \
	BENCH_TOP=vct_access_count BENCH_RUNS=$(C1_CHECK)/runs.txt BENCH_LABEL=wide; \
	status=$$?; \
	caught=0; \
	for log in $$(find $(C1_CHECK)/wide/runs -name 'wide.*.log' | sort); do \
	    if grep -q '^BENCH PASS' $$log && grep -q 'access check: FAIL' $$log; then \
	        caught=$$((caught + 1)); \
	        echo "$$(basename $$log .log): bench passed, $$(grep -ho 'access check: FAIL.*' $$log)"; \
	    fi; \
	done; \
	if [ $$status -ne 0 ] && [ $$caught -gt 0 ]; then \
	    echo "c1 access check: PASS, the check failed $$caught runs that the bench passed"; \
	else \
	    echo "c1 access check: FAIL, the widened enable was not caught"; \
	    exit 1; \
	fi
