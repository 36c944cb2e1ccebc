# Steppings C1 and D1 layout

# C1 and D1 are one metal-only ECO, eco/flow/freeze_off_eco.tcl, run on C0's and on D0's routed database,
# then filled and streamed as their starts are. Every stage folder lies under the stepping's own build
# folder, and each stage removes its old files first.
BUILD_C1 ?= build/c1
BUILD_D1 ?= build/d1

.PHONY: c1 d1 c1-picture d1-picture

# Rewire the spares, fill and stream
# The stage scripts take their build folder from BUILD and BUILD_DIR, so both point at the stepping's
# folder for its targets alone. The rules are left out of a make whose BUILD is that folder, such as the
# synthesis below, since tools/flow.mk names the same files there.
# build folder, start database
define freeze_off_layout
$(1)/stamps/eco.sum: $(2) eco/flow/freeze_off_eco.tcl flow/setup.tcl flow/corners.tcl FORCE
	$$(refresh_stamp)

$(1)/eco/vct.odb: private override BUILD = $(1)
$(1)/eco/vct.odb: private export BUILD_DIR = $(1)
$(1)/eco/vct.odb: private export FREEZE_OFF_START = $(2)
$(1)/eco/vct.odb: private STAGE_SCRIPTS = eco/flow
$(1)/eco/vct.odb: $(1)/stamps/eco.sum
	$$(call clear_stage,$(1)/eco)
	$$(call LAYOUT_RUN,freeze_off_eco)

$(1)/stamps/final.sum: $(1)/eco/vct.odb flow/finish.tcl flow/setup.tcl FORCE
	$$(refresh_stamp)

$(1)/final/vct.odb: private override BUILD = $(1)
$(1)/final/vct.odb: private export BUILD_DIR = $(1)
$(1)/final/vct.odb: $(1)/stamps/final.sum
	$$(call clear_stage,$(1)/final)
	$$(call LAYOUT_RUN,finish)

$(1)/stamps/gds.sum: $(1)/final/vct.odb flow/gds.py FORCE
	$$(refresh_stamp)

$(1)/final/vct.gds: $(1)/stamps/gds.sum
	set -o pipefail; /usr/bin/time -f 'gds: %e s' -a -o $(1)/logs/times.txt \
	$$(STREAM) -zz -r flow/gds.py -rd def_path=$(1)/final/vct.def -rd gds_path=$$@ 2>&1 | tee $(1)/logs/gds.log
endef

ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_C1)))
$(eval $(call freeze_off_layout,$(BUILD_C1),$(BUILD_C0)/eco/vct.odb))

# Synthesize the C1 RTL of eco/c1.mk for the sign-off's comparison of both layouts
$(BUILD_C1)/synth/vct.v: $(BUILD_C1)/rtl/.patched FORCE
	$(MAKE) synth BUILD=$(BUILD_C1) RTL_FILES="$(C1_RTL_FILES)"
endif

ifneq ($(abspath $(BUILD)),$(abspath $(BUILD_D1)))
$(eval $(call freeze_off_layout,$(BUILD_D1),$(BUILD_D0)/eco/vct.odb))

# The netlist is C1's, copied as D0's is from C0's
$(BUILD_D1)/synth/vct.v: $(BUILD_C1)/synth/vct.v
	mkdir -p $(@D)
	cp $< $@
endif

c1: $(BUILD_C1)/final/vct.gds
d1: $(BUILD_D1)/final/vct.gds

# Pictures with the ECO's rerouted nets and used spares drawn over the cells
# The ECO's record names them, so a picture is drawn only from a layout that its own run made.
ECO_PICTURE_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef)
ECO_PICTURE = python3 scripts/eco_picture.py --def $(1)/final/vct.def --record $(1)/eco/freeze_off_record.txt \
	$(ECO_PICTURE_LEFS) --output $(1)/pictures/eco.png

c1-picture: $(BUILD_C1)/final/vct.odb
	@mkdir -p $(BUILD_C1)/pictures
	$(call ECO_PICTURE,$(BUILD_C1))

d1-picture: $(BUILD_D1)/final/vct.odb
	@mkdir -p $(BUILD_D1)/pictures
	$(call ECO_PICTURE,$(BUILD_D1))
