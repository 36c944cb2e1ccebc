# Tools of the tracker flow

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad
STREAM ?= klayout
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export SDC_FILE := constraints/func.sdc

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_RUN = set -o pipefail; mkdir -p $(BUILD)/logs; \
	/usr/bin/time -f '$(1): %e s' -a -o $(BUILD)/logs/times.txt \
	$(LAYOUT) -exit -no_splash -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log

.PHONY: synth floorplan place early picture clock_tree global_route detail_route eco final

# Synthesis
synth: $(BUILD)/synth/vct.v

$(BUILD)/synth/vct.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json
	@mkdir -p $(@D) $(BUILD)/logs
	set -o pipefail; /usr/bin/time -f 'synth: %e s' -o $(BUILD)/logs/times.txt \
	$(SYNTHESIS) tools/synth.tcl $(@D) $(LANES) $(THREADS) $(SDC_FILE) $(RTL_FILES) 2>&1 | tee $(BUILD)/logs/synth.log

# Layout stages, each from the database of the one before
floorplan: $(BUILD)/grid/vct.odb

$(BUILD)/floorplan/vct.odb: $(BUILD)/synth/vct.v flow/floorplan.tcl flow/setup.tcl $(SDC_FILES)
	$(call LAYOUT_RUN,floorplan)

$(BUILD)/grid/vct.odb: $(BUILD)/floorplan/vct.odb flow/power_grid.tcl
	$(call LAYOUT_RUN,power_grid)

$(BUILD)/scan_swap/vct.odb: $(BUILD)/grid/vct.odb flow/scan_swap.tcl
	$(call LAYOUT_RUN,scan_swap)

$(BUILD)/global_place/vct.odb: $(BUILD)/scan_swap/vct.odb flow/global_place.tcl
	$(call LAYOUT_RUN,global_place)

$(BUILD)/scan_stitch/vct.odb: $(BUILD)/global_place/vct.odb flow/scan_stitch.tcl
	$(call LAYOUT_RUN,scan_stitch)

$(BUILD)/spares/vct.odb: $(BUILD)/scan_stitch/vct.odb flow/spares.tcl
	$(call LAYOUT_RUN,spares)

$(BUILD)/place/vct.odb: $(BUILD)/spares/vct.odb flow/repair_place.tcl
	$(call LAYOUT_RUN,repair_place)
	ln -sf place/vct.def $(BUILD)/placed.def

place: $(BUILD)/place/vct.odb

$(BUILD)/clock_tree/vct.odb: $(BUILD)/place/vct.odb flow/clock_tree.tcl flow/corners.tcl
	$(call LAYOUT_RUN,clock_tree)

clock_tree: $(BUILD)/clock_tree/vct.odb

$(BUILD)/global_route/vct.odb: $(BUILD)/clock_tree/vct.odb flow/global_route.tcl flow/corners.tcl
	$(call LAYOUT_RUN,global_route)

global_route: $(BUILD)/global_route/vct.odb

$(BUILD)/detail_route/vct.odb: $(BUILD)/global_route/vct.odb flow/detail_route.tcl
	$(call LAYOUT_RUN,detail_route)

detail_route: $(BUILD)/detail_route/vct.odb

$(BUILD)/eco/vct.odb: $(BUILD)/detail_route/vct.odb flow/eco.tcl flow/corners.tcl
	$(call LAYOUT_RUN,eco)

eco: $(BUILD)/eco/vct.odb

$(BUILD)/final/vct.odb: $(BUILD)/eco/vct.odb flow/finish.tcl
	$(call LAYOUT_RUN,finish)

# Layout stream, with the cells as instances of the library's own layouts
$(BUILD)/final/vct.gds: $(BUILD)/final/vct.odb flow/gds.py
	set -o pipefail; /usr/bin/time -f 'gds: %e s' -a -o $(BUILD)/logs/times.txt \
	$(STREAM) -zz -r flow/gds.py -rd def_path=$(BUILD)/final/vct.def -rd gds_path=$@ 2>&1 | tee $(BUILD)/logs/gds.log

final: $(BUILD)/final/vct.gds

# Constraints and taps of the placed design
early: $(BUILD)/place/vct.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/vct.def

# Layout picture
picture: doc/images/placed.png

doc/images/placed.png: $(BUILD)/place/vct.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/vct.def PICTURE_FILE=$@ \
	$(VIEWER) -exit -no_splash flow/picture.tcl
