# Stepping C0 layout

# C0 runs A0's flow from its own synthesis to GDS, inside A0's outline. The stages whose scripts differ
# take them from c0/flow, the others from flow/, and every stage folder lies under BUILD_C0.
BUILD_C0 ?= build/c0
C0_STAMPS := $(BUILD_C0)/stamps
A0_FLOORPLAN := $(BUILD)/floorplan/vct.odb
C0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("c0/c0.design.json"))["files"]))')

.PHONY: c0-synth c0-floorplan c0-place c0-clock-tree c0-global-route c0-detail-route c0-eco c0-final \
	c0-early c0-picture c0-checks c0-routed-checks c0-final-scan c0-vector-decode c0-equivalence

# Synthesize the C0 RTL with A0's script and settings
# The synthesis runs in a make of its own with BUILD at BUILD_C0, which must not read the C0 rules
# below again, since they would name the same files as A0's rules in tools/flow.mk.
c0-synth:
	$(MAKE) synth BUILD=$(BUILD_C0) RTL_FILES="$(C0_RTL_FILES)"

ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_C0)))

$(BUILD_C0)/synth/vct.v: FORCE
	$(MAKE) synth BUILD=$(BUILD_C0) RTL_FILES="$(C0_RTL_FILES)"

# Layout stages, each from the database of the one before, clearing its old files as A0's do
# The stage scripts take their build folder from BUILD and BUILD_DIR, so both point at BUILD_C0 for
# these targets alone.
# stage folder, script, folder of the script, inputs
define c0_stage
$(C0_STAMPS)/$(1).sum: $(4) flow/setup.tcl tools/layout_hooks.tcl FORCE
	$$(refresh_stamp)

$(BUILD_C0)/$(1)/vct.odb: private override BUILD = $(BUILD_C0)
$(BUILD_C0)/$(1)/vct.odb: private export BUILD_DIR = $(BUILD_C0)
$(BUILD_C0)/$(1)/vct.odb: private STAGE_SCRIPTS = $(3)
$(BUILD_C0)/$(1)/vct.odb: $(C0_STAMPS)/$(1).sum
	$$(call clear_stage,$(BUILD_C0)/$(1))
	$$(call LAYOUT_RUN,$(2))
endef

# The floorplan takes A0's pins from A0's floorplan
# C0_GATE_ROWS sets each SRAM clock gate that many rows below its macro's clock pin. The stamp holds
# it, so a new value redoes the floorplan.
C0_GATE_ROWS ?= 4
$(C0_STAMPS)/floorplan.sum: private STAMP_EXTRA = GATE_ROWS=$(C0_GATE_ROWS)
$(BUILD_C0)/floorplan/vct.odb: private export A0_FLOORPLAN_DEF = $(A0_FLOORPLAN:.odb=.def)
$(BUILD_C0)/floorplan/vct.odb: private export GATE_ROWS = $(C0_GATE_ROWS)
$(eval $(call c0_stage,floorplan,floorplan,c0/flow,$(BUILD_C0)/synth/vct.v $(A0_FLOORPLAN) c0/flow/floorplan.tcl \
	$(SDC_FILES)))
$(eval $(call c0_stage,grid,power_grid,flow,$(BUILD_C0)/floorplan/vct.odb flow/power_grid.tcl))
$(eval $(call c0_stage,scan_swap,scan_swap,flow,$(BUILD_C0)/grid/vct.odb flow/scan_swap.tcl))
$(eval $(call c0_stage,global_place,global_place,flow,$(BUILD_C0)/scan_swap/vct.odb flow/global_place.tcl))
$(eval $(call c0_stage,scan_stitch,scan_stitch,flow,$(BUILD_C0)/global_place/vct.odb flow/scan_stitch.tcl))
$(eval $(call c0_stage,spares,spares,flow,$(BUILD_C0)/scan_stitch/vct.odb flow/spares.tcl))
$(eval $(call c0_stage,place,repair_place,flow,$(BUILD_C0)/spares/vct.odb flow/repair_place.tcl flow/corners.tcl))
$(eval $(call c0_stage,clock_tree,clock_tree,c0/flow,$(BUILD_C0)/place/vct.odb c0/flow/clock_tree.tcl \
	flow/scan_order.tcl flow/corners.tcl))

# The repairs of the global route and the ECO keep C0_READ_MARGIN ps of setup margin, on top of the
# uncertainty, on the paths out of the write-band SRAMs. The stamps hold it, so a new value redoes both.
# The macros have a typical timing view alone, and the logic behind them slows by a third from TT to
# SS, so 60 ps covers a read that slows alike. C0_READ_MARGIN=0 gives the layout without the margin.
C0_READ_MARGIN ?= 60
$(C0_STAMPS)/global_route.sum $(C0_STAMPS)/eco.sum: private STAMP_EXTRA = READ_MARGIN=$(C0_READ_MARGIN)
$(BUILD_C0)/global_route/vct.odb $(BUILD_C0)/eco/vct.odb: private export READ_MARGIN = $(C0_READ_MARGIN)
$(eval $(call c0_stage,global_route,global_route,c0/flow,$(BUILD_C0)/clock_tree/vct.odb c0/flow/global_route.tcl \
	c0/flow/read_margin.tcl flow/corners.tcl))
$(eval $(call c0_stage,detail_route,detail_route,flow,$(BUILD_C0)/global_route/vct.odb flow/detail_route.tcl))
$(eval $(call c0_stage,eco,eco,c0/flow,$(BUILD_C0)/detail_route/vct.odb c0/flow/eco.tcl c0/flow/read_margin.tcl flow/port_clocks.tcl flow/port_leaves.tcl flow/sram_window.tcl \
	flow/corners.tcl))
$(eval $(call c0_stage,final,finish,flow,$(BUILD_C0)/eco/vct.odb flow/finish.tcl))

c0-floorplan: $(BUILD_C0)/grid/vct.odb
c0-place: $(BUILD_C0)/place/vct.odb
c0-clock-tree: $(BUILD_C0)/clock_tree/vct.odb
c0-global-route: $(BUILD_C0)/global_route/vct.odb
c0-detail-route: $(BUILD_C0)/detail_route/vct.odb
c0-eco: $(BUILD_C0)/eco/vct.odb

# Stream the layout
$(C0_STAMPS)/gds.sum: $(BUILD_C0)/final/vct.odb flow/gds.py FORCE
	$(refresh_stamp)

$(BUILD_C0)/final/vct.gds: $(C0_STAMPS)/gds.sum
	set -o pipefail; /usr/bin/time -f 'gds: %e s' -a -o $(BUILD_C0)/logs/times.txt \
	$(STREAM) -zz -r flow/gds.py -rd def_path=$(BUILD_C0)/final/vct.def -rd gds_path=$@ 2>&1 | tee $(BUILD_C0)/logs/gds.log

c0-final: $(BUILD_C0)/final/vct.gds

# Constraints and taps of the placed design
SIGNOFF_CONFIG_C0 := signoff/vct-c0.toml

c0-early: $(BUILD_C0)/place/vct.odb
	signoff run $(SIGNOFF_CONFIG_C0) --early $(BUILD_C0)/place/vct.def

# Layout pictures
c0-picture: $(BUILD_C0)/place/vct.odb $(BUILD_C0)/final/vct.odb
	@mkdir -p $(BUILD_C0)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_C0)/place/vct.def PICTURE_FILE=$(BUILD_C0)/pictures/placed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_C0)/final/vct.def PICTURE_FILE=$(BUILD_C0)/pictures/routed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_C0)/final/vct.def PICTURE_FILE=doc/images/c0_routed_small.png \
	PICTURE_RESOLUTION=0.6 $(VIEWER) -exit -no_splash flow/picture.tcl

# Own checks of the placed layout, as A0's
C0_CHECK_DEF ?= $(BUILD_C0)/place/vct.def

c0-checks: $(BUILD_C0)/place/vct.odb $(BUILD_C0)/global_route/vct.odb
	scripts/run_check.sh c0_floorplan env CHECK_DEF=$(C0_CHECK_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl
	scripts/run_check.sh c0_p2_reserve env P2_DEF=$(C0_CHECK_DEF) openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh c0_slvt_share env CHECK_DEF=$(C0_CHECK_DEF) openroad -exit -no_splash scripts/slvt_share.tcl
	scripts/run_check.sh c0_spare_check env CHECK_DEF=$(C0_CHECK_DEF) openroad -exit -no_splash scripts/spare_check.tcl
	scripts/run_check.sh c0_utilization env BUILD_DIR=$(BUILD_C0) openroad -exit -no_splash scripts/utilization.tcl
	scripts/run_check.sh c0_scan_shift env SCAN_DIR=$(BUILD_C0)/checks/scan_shift scripts/scan_shift.sh $(C0_CHECK_DEF)
	scripts/run_check.sh c0_power_sources python3 scripts/power_sources.py --def $(C0_CHECK_DEF) $(SUPPLY_FEEDS) \
	--output signoff/vct.sources.toml --check
	scripts/run_check.sh c0_route_overflow scripts/route_overflow.sh $(BUILD_C0)/global_route

# Checks on a sign-off run's extraction: P2 select reserve and the SRAM clock window
# The window is the specification's for C0 and the steppings after it, 5 ps before to 30 ps after the
# register mean.
SRAM_WINDOW := -5 30

# stepping, build folder, the sign-off's SS extraction
define routed_checks
	scripts/run_check.sh $(1)_p2_reserve_routed env P2_DEF=$(2)/final/vct.def P2_SPEF=$(3) P2_RUN=vct-$(1) \
	P2_CLOCK_TREE=1 openroad -exit -no_splash scripts/p2_reserve.tcl
	scripts/run_check.sh $(1)_sram_window env PATHS_DEF=$(2)/final/vct.def PATHS_SPEF=$(3) PATHS_CORNER=SS \
	PATHS_WINDOW="$(SRAM_WINDOW)" openroad -exit -no_splash scripts/sram_clock_paths.tcl
endef

C0_ROUTED_SPEF ?= $(SIGNOFF_OUT)/vct-c0/parasitics/SS.spef

c0-routed-checks: $(BUILD_C0)/final/vct.gds
	$(call routed_checks,c0,$(BUILD_C0),$(C0_ROUTED_SPEF))

# Scan shift of the final chains, as the tree left them
c0-final-scan: $(BUILD_C0)/final/vct.gds
	scripts/run_check.sh c0_scan_shift_final env SCAN_DIR=$(BUILD_C0)/checks/scan_shift_final scripts/scan_shift.sh \
	$(BUILD_C0)/final/vct.def

# Keep each bank's valid-vector set logic to its own bank, in the synthesis netlist and the final layout
c0-vector-decode: $(BUILD_C0)/final/vct.gds
	mkdir -p $(BUILD_C0)/checks
	scripts/run_check.sh c0_vector_decode env DECODE_NETLIST=$(BUILD_C0)/synth/vct.v \
	DECODE_TABLE=$(BUILD_C0)/checks/vector_decode_synth.tsv openroad -exit -no_splash scripts/vector_decode.tcl
	scripts/run_check.sh c0_vector_decode_final env DECODE_DEF=$(BUILD_C0)/final/vct.def \
	DECODE_TABLE=$(BUILD_C0)/checks/vector_decode_final.tsv openroad -exit -no_splash scripts/vector_decode.tcl

# Prove the C0 synthesis and layout netlists equal to the C0 RTL
c0-equivalence: $(BUILD_C0)/final/vct.gds
	$(MAKE) equivalence-synth BUILD=$(BUILD_C0) RTL_FILES="$(C0_RTL_FILES)"
	scripts/run_check.sh c0_equivalence $(MAKE) equivalence-netlist BUILD=$(BUILD_C0) RTL_FILES="$(C0_RTL_FILES)" \
	NETLIST=$(BUILD_C0)/final/vct.v

endif
