# Derivative D0 layout

# D0 lays out C0's synthesis netlist in a compact outline. The stages whose scripts differ take them
# from d0/flow, those that C0 changed from c0/flow, the others from flow/, and every stage folder lies
# under BUILD_D0.
BUILD_D0 ?= build/d0
D0_STAMPS := $(BUILD_D0)/stamps
SIGNOFF_CONFIG_D0 := signoff/vct-d0.toml

.PHONY: d0-floorplan d0-place d0-clock-tree d0-global-route d0-detail-route d0-eco d0-final d0-early d0-picture

ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_D0)))

# The netlist is C0's, copied so that every stage reads it from its own build folder
$(BUILD_D0)/synth/vct.v: $(BUILD_C0)/synth/vct.v
	mkdir -p $(@D)
	cp $< $@

# stage folder, script, folder of the script, inputs
define d0_stage
$(D0_STAMPS)/$(1).sum: $(4) flow/setup.tcl tools/layout_hooks.tcl FORCE
	$$(refresh_stamp)

$(BUILD_D0)/$(1)/vct.odb: private override BUILD = $(BUILD_D0)
$(BUILD_D0)/$(1)/vct.odb: private export BUILD_DIR = $(BUILD_D0)
$(BUILD_D0)/$(1)/vct.odb: private STAGE_SCRIPTS = $(3)
$(BUILD_D0)/$(1)/vct.odb: $(D0_STAMPS)/$(1).sum
	$$(call clear_stage,$(BUILD_D0)/$(1))
	$$(call LAYOUT_RUN,$(2))
endef

# The floorplan takes A0's pins and band positions from A0's floorplan, and sets each SRAM clock gate
# D0_GATE_ROWS rows below its macro's clock pin, as C0 does
D0_GATE_ROWS ?= 4
$(D0_STAMPS)/floorplan.sum: private STAMP_EXTRA = GATE_ROWS=$(D0_GATE_ROWS)
$(BUILD_D0)/floorplan/vct.odb: private export A0_FLOORPLAN_DEF = $(A0_FLOORPLAN:.odb=.def)
$(BUILD_D0)/floorplan/vct.odb: private export GATE_ROWS = $(D0_GATE_ROWS)
$(eval $(call d0_stage,floorplan,floorplan,d0/flow,$(BUILD_D0)/synth/vct.v $(A0_FLOORPLAN) d0/flow/floorplan.tcl \
	$(SDC_FILES)))
$(eval $(call d0_stage,grid,power_grid,flow,$(BUILD_D0)/floorplan/vct.odb flow/power_grid.tcl))
$(eval $(call d0_stage,scan_swap,scan_swap,flow,$(BUILD_D0)/grid/vct.odb flow/scan_swap.tcl))

# D0_PLACE_FORM is the form of global placement: driven (timing- and routability-driven, with the pins)
# or skip_io (A0's and C0's form). The stamp holds it, so a new value redoes placement.
D0_PLACE_FORM ?= skip_io
$(D0_STAMPS)/global_place.sum: private STAMP_EXTRA = PLACE_FORM=$(D0_PLACE_FORM)
$(BUILD_D0)/global_place/vct.odb: private export PLACE_FORM = $(D0_PLACE_FORM)
$(eval $(call d0_stage,global_place,global_place,d0/flow,$(BUILD_D0)/scan_swap/vct.odb d0/flow/global_place.tcl))
$(eval $(call d0_stage,scan_stitch,scan_stitch,flow,$(BUILD_D0)/global_place/vct.odb flow/scan_stitch.tcl))
$(eval $(call d0_stage,spares,spares,flow,$(BUILD_D0)/scan_stitch/vct.odb flow/spares.tcl))
$(eval $(call d0_stage,place,repair_place,flow,$(BUILD_D0)/spares/vct.odb flow/repair_place.tcl flow/corners.tcl))
# D0_SINK_CLUSTER_SIZE and D0_SINK_CLUSTER_DIAMETER set the tree's leaf clusters (sinks, um), or leave
# them to the tree builder as C0 does with "default". The stamp holds them.
D0_SINK_CLUSTER_SIZE ?= 64
D0_SINK_CLUSTER_DIAMETER ?= 50
$(D0_STAMPS)/clock_tree.sum: private STAMP_EXTRA = SINK_CLUSTER_SIZE=$(D0_SINK_CLUSTER_SIZE) \
	SINK_CLUSTER_DIAMETER=$(D0_SINK_CLUSTER_DIAMETER)
$(BUILD_D0)/clock_tree/vct.odb: private export SINK_CLUSTER_SIZE = $(D0_SINK_CLUSTER_SIZE)
$(BUILD_D0)/clock_tree/vct.odb: private export SINK_CLUSTER_DIAMETER = $(D0_SINK_CLUSTER_DIAMETER)
$(eval $(call d0_stage,clock_tree,clock_tree,d0/flow,$(BUILD_D0)/place/vct.odb d0/flow/clock_tree.tcl \
	flow/scan_order.tcl flow/corners.tcl))

# The repairs of the global route and the ECO keep D0_READ_MARGIN ps of setup margin on the paths out
# of the write-band SRAMs, as C0's do
D0_READ_MARGIN ?= 60
$(D0_STAMPS)/global_route.sum: private STAMP_EXTRA = READ_MARGIN=$(D0_READ_MARGIN)
$(BUILD_D0)/global_route/vct.odb $(BUILD_D0)/eco/vct.odb: private export READ_MARGIN = $(D0_READ_MARGIN)
$(eval $(call d0_stage,global_route,global_route,c0/flow,$(BUILD_D0)/clock_tree/vct.odb c0/flow/global_route.tcl \
	c0/flow/read_margin.tcl flow/corners.tcl))
$(eval $(call d0_stage,detail_route,detail_route,flow,$(BUILD_D0)/global_route/vct.odb flow/detail_route.tcl))
# D0_HOLD_MARGIN is the hold margin of the ECO's repair, in ps. The stamp holds it.
D0_HOLD_MARGIN ?= 10
$(D0_STAMPS)/eco.sum: private STAMP_EXTRA = READ_MARGIN=$(D0_READ_MARGIN) HOLD_MARGIN=$(D0_HOLD_MARGIN)
$(BUILD_D0)/eco/vct.odb: private export HOLD_MARGIN = $(D0_HOLD_MARGIN)
$(eval $(call d0_stage,eco,eco,d0/flow,$(BUILD_D0)/detail_route/vct.odb d0/flow/eco.tcl c0/flow/read_margin.tcl flow/port_clocks.tcl \
	flow/corners.tcl))
$(eval $(call d0_stage,final,finish,flow,$(BUILD_D0)/eco/vct.odb flow/finish.tcl))

d0-floorplan: $(BUILD_D0)/grid/vct.odb
d0-place: $(BUILD_D0)/place/vct.odb
d0-clock-tree: $(BUILD_D0)/clock_tree/vct.odb
d0-global-route: $(BUILD_D0)/global_route/vct.odb
d0-detail-route: $(BUILD_D0)/detail_route/vct.odb
d0-eco: $(BUILD_D0)/eco/vct.odb

# Stream the layout
$(D0_STAMPS)/gds.sum: $(BUILD_D0)/final/vct.odb flow/gds.py FORCE
	$(refresh_stamp)

$(BUILD_D0)/final/vct.gds: $(D0_STAMPS)/gds.sum
	set -o pipefail; /usr/bin/time -f 'gds: %e s' -a -o $(BUILD_D0)/logs/times.txt \
	$(STREAM) -zz -r flow/gds.py -rd def_path=$(BUILD_D0)/final/vct.def -rd gds_path=$@ 2>&1 | tee $(BUILD_D0)/logs/gds.log

d0-final: $(BUILD_D0)/final/vct.gds

d0-early: $(BUILD_D0)/place/vct.odb
	signoff run $(SIGNOFF_CONFIG_D0) --early $(BUILD_D0)/place/vct.def

# Layout pictures
d0-picture: $(BUILD_D0)/place/vct.odb $(BUILD_D0)/final/vct.odb
	@mkdir -p $(BUILD_D0)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_D0)/place/vct.def PICTURE_FILE=$(BUILD_D0)/pictures/placed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_D0)/final/vct.def PICTURE_FILE=$(BUILD_D0)/pictures/routed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_D0)/final/vct.def PICTURE_FILE=doc/images/d0_routed_small.png \
	PICTURE_RESOLUTION=0.6 $(VIEWER) -exit -no_splash flow/picture.tcl

endif
