# Tools of the tracker flow

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad
STREAM ?= klayout
# Runs repeat exactly only at one thread count, so it is fixed
THREADS := 8

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
# Synthesis takes the functional constraints, the layout its own with the test controls free
SYNTH_SDC := constraints/func.sdc
export SDC_FILE := constraints/layout.sdc
export LAYOUT_HOOKS := tools/layout_hooks.tcl

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
# A stepping may run some stages from a folder of its own, set for those targets alone
STAGE_SCRIPTS := flow
LAYOUT_RUN = set -o pipefail; mkdir -p $(BUILD)/logs; \
	/usr/bin/time -f '$(1): %e s' -a -o $(BUILD)/logs/times.txt \
	$(LAYOUT) -exit -no_splash -threads $(THREADS) $(STAGE_SCRIPTS)/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log

.PHONY: synth floorplan place early picture clock_tree global_route detail_route eco final FORCE

# Content stamps
# A stage depends on a stamp that holds the checksums of its inputs and is rewritten only when they
# change, so a stage is redone when the content of its inputs changes and not when their dates do.
STAMPS := $(BUILD)/stamps
refresh_stamp = @mkdir -p $(@D); { echo "$(STAMP_EXTRA)"; sha256sum $(filter-out FORCE,$^); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
synth: $(BUILD)/synth/vct.v

$(STAMPS)/synth.sum: STAMP_EXTRA = LANES=$(LANES)
$(STAMPS)/synth.sum: $(RTL_FILES) $(SYNTH_SDC) constraints/common.sdc tools/synth.tcl design.json FORCE
	$(refresh_stamp)

$(BUILD)/synth/vct.v: $(STAMPS)/synth.sum
	@mkdir -p $(@D) $(BUILD)/logs
	set -o pipefail; /usr/bin/time -f 'synth: %e s' -o $(BUILD)/logs/times.txt \
	$(SYNTHESIS) tools/synth.tcl $(@D) $(LANES) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(BUILD)/logs/synth.log

# Files that a layout stage writes into its folder
# A stage removes them before it runs, so that no check reads a report or database of an earlier run that
# this one did not write again. The stream in the final folder stays, because its own rule redoes it
# whenever the final database changes.
STAGE_FILES := vct.odb vct.def vct.v *.rpt *.spef *.tsv *.txt
clear_stage = rm -f $(addprefix $(1)/,$(STAGE_FILES))

# Layout stages, each from the database of the one before
# stage folder, script, inputs
define layout_stage
$(STAMPS)/$(1).sum: $(3) flow/setup.tcl tools/layout_hooks.tcl FORCE
	$$(refresh_stamp)

$(BUILD)/$(1)/vct.odb: $(STAMPS)/$(1).sum
	$$(call clear_stage,$(BUILD)/$(1))
	$$(call LAYOUT_RUN,$(2))
endef

$(eval $(call layout_stage,floorplan,floorplan,$(BUILD)/synth/vct.v flow/floorplan.tcl $(SDC_FILES)))
$(eval $(call layout_stage,grid,power_grid,$(BUILD)/floorplan/vct.odb flow/power_grid.tcl))
$(eval $(call layout_stage,scan_swap,scan_swap,$(BUILD)/grid/vct.odb flow/scan_swap.tcl))
$(eval $(call layout_stage,global_place,global_place,$(BUILD)/scan_swap/vct.odb flow/global_place.tcl))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(BUILD)/global_place/vct.odb flow/scan_stitch.tcl))
$(eval $(call layout_stage,spares,spares,$(BUILD)/scan_stitch/vct.odb flow/spares.tcl))
$(eval $(call layout_stage,place,repair_place,$(BUILD)/spares/vct.odb flow/repair_place.tcl flow/corners.tcl))
$(eval $(call layout_stage,clock_tree,clock_tree,$(BUILD)/place/vct.odb flow/clock_tree.tcl flow/scan_order.tcl flow/corners.tcl))
$(eval $(call layout_stage,global_route,global_route,$(BUILD)/clock_tree/vct.odb flow/global_route.tcl flow/corners.tcl))
$(eval $(call layout_stage,detail_route,detail_route,$(BUILD)/global_route/vct.odb flow/detail_route.tcl))
$(eval $(call layout_stage,eco,eco,$(BUILD)/detail_route/vct.odb flow/eco.tcl flow/corners.tcl))
$(eval $(call layout_stage,final,finish,$(BUILD)/eco/vct.odb flow/finish.tcl))

floorplan: $(BUILD)/grid/vct.odb
place: $(BUILD)/place/vct.odb
clock_tree: $(BUILD)/clock_tree/vct.odb
global_route: $(BUILD)/global_route/vct.odb
detail_route: $(BUILD)/detail_route/vct.odb
eco: $(BUILD)/eco/vct.odb

# Layout stream, with the cells as instances of the library's own layouts
$(STAMPS)/gds.sum: $(BUILD)/final/vct.odb flow/gds.py FORCE
	$(refresh_stamp)

$(BUILD)/final/vct.gds: $(STAMPS)/gds.sum
	set -o pipefail; /usr/bin/time -f 'gds: %e s' -a -o $(BUILD)/logs/times.txt \
	$(STREAM) -zz -r flow/gds.py -rd def_path=$(BUILD)/final/vct.def -rd gds_path=$@ 2>&1 | tee $(BUILD)/logs/gds.log

final: $(BUILD)/final/vct.gds

# Constraints and taps of the placed design
early: $(BUILD)/place/vct.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/vct.def

# Layout pictures
picture: $(BUILD)/place/vct.odb $(BUILD)/final/vct.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/vct.def PICTURE_FILE=doc/images/placed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/vct.def PICTURE_FILE=doc/images/routed.png \
	$(VIEWER) -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/vct.def PICTURE_FILE=doc/images/routed_small.png \
	PICTURE_RESOLUTION=0.6 $(VIEWER) -exit -no_splash flow/picture.tcl
