# Hand-off views of a finished layout

# Stepping and the folder of its finished layout (vct.odb, vct.gds)
VARIANT ?= a0
VIEWS_FROM ?= $(BUILD)/final
VIEWS := $(BUILD)/views/$(VARIANT)
VIEWS_THREADS ?= 4
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

VIEW_FILES := $(VIEWS)/vct.gds $(VIEWS)/vct.lef $(VIEWS)/vct.v $(VIEWS)/vct.pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vct_$(corner).lib $(VIEWS)/vct_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vct_$(mode)_$(corner).sdc))

.PHONY: views views-check views-bad views-all xor xor-bad

views: $(VIEW_FILES)
	@echo "views: $(VARIANT) from $(VIEWS_FROM) in $(VIEWS)"
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES))

# Run one view session of the layout tool
# log name, environment, script
VIEW_RUN = set -o pipefail; mkdir -p $(VIEWS)/logs; \
	env VIEW_INPUT=$(VIEWS_FROM) VIEW_DIR=$(VIEWS) $(2) \
	/usr/bin/time -f '$(1): %e s' -a -o $(VIEWS)/logs/times.txt \
	$(LAYOUT) -exit -no_splash -threads $(VIEWS_THREADS) flow/$(3).tcl 2>&1 | tee $(VIEWS)/logs/$(1).log

VIEW_SCRIPTS := flow/view_setup.tcl

# Stamp the layout that the views are written from
# Every view depends on the stamp, which is rewritten only when the folder or the content of its
# database or stream changes, and the view check requires the layout to match it.
VIEW_SOURCE := $(VIEWS)/source.sum

$(VIEW_SOURCE): private STAMP_EXTRA = views of $(VARIANT)
$(VIEW_SOURCE): $(VIEWS_FROM)/vct.odb $(VIEWS_FROM)/vct.gds FORCE
	$(refresh_stamp)

# Copy the layout stream
$(VIEWS)/vct.gds: $(VIEW_SOURCE)
	cp $(VIEWS_FROM)/vct.gds $@

# Write the abstract and the netlists
$(VIEWS)/vct.lef $(VIEWS)/vct.v $(VIEWS)/vct.pg.v &: $(VIEW_SOURCE) flow/view_abstract.tcl $(VIEW_SCRIPTS)
	$(call VIEW_RUN,abstract,,view_abstract)

# Extract each corner
$(VIEWS)/vct_%.spef: $(VIEW_SOURCE) flow/view_parasitics.tcl $(VIEW_SCRIPTS)
	$(call VIEW_RUN,parasitics_$*,VIEW_CORNER=$*,view_parasitics)

# Restate the constraints of each mode at each corner
# mode, corner
define view_constraints
$(VIEWS)/vct_$(1)_$(2).sdc: $(VIEWS)/vct_$(2).spef constraints/$(1).sdc constraints/common.sdc \
		flow/view_constraints.tcl $(VIEW_SCRIPTS)
	$$(call VIEW_RUN,constraints_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2),view_constraints)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# Write the timing model of each corner from the functional constraints
$(VIEWS)/vct_%.lib: $(VIEWS)/vct_func_%.sdc $(VIEWS)/vct_%.spef flow/view_model.tcl $(VIEW_SCRIPTS)
	$(call VIEW_RUN,model_$*,VIEW_CORNER=$*,view_model)

# Read every view back
views-check: $(VIEW_FILES)
	scripts/run_check.sh views scripts/check_views.sh $(VIEWS)

# Show the view check failing on edited copies of the views, outside CI
views-bad: $(VIEW_FILES)
	scripts/check_views.sh --bad-inputs $(VIEWS)

# Write and read back the views of every stepping from one build, after its sign-off
VIEW_STEPPINGS = a0:$(BUILD)/final b0:$(BUILD_B0)/final c0:$(BUILD_C0)/final d0:$(BUILD_D0)/final \
	c1:$(BUILD_C1)/final d1:$(BUILD_D1)/final

views-all: final b0 c0-final d0-final c1 d1
	status=0; \
	for stepping in $(VIEW_STEPPINGS); do \
		$(MAKE) views views-check VARIANT=$${stepping%%:*} VIEWS_FROM=$${stepping#*:} || status=1; \
	done; \
	exit $$status

# Base-layer XOR of two steppings' streams, A0 against B0
XOR_A ?= $(BUILD)/final/vct.gds
XOR_B ?=
XOR_DIR := $(BUILD)/xor
XOR_PYTHON ?= python3

xor: $(XOR_A) $(XOR_B)
	@test -n "$(XOR_B)" || { echo "xor: FAIL  name the second stream, XOR_B=FILE"; exit 1; }
	rm -f $(XOR_DIR)/base_xor.rpt
	$(XOR_PYTHON) scripts/xor_base.py $(XOR_A) $(XOR_B) --report $(XOR_DIR)/base_xor.rpt

# Show the XOR failing on a copy of A with one cell moved and one swapped, and passing on one with
# every cell renamed, outside CI
xor-bad: $(XOR_A)
	@mkdir -p $(XOR_DIR)/bad
	@misses=0; \
	for kind in renamed moved swapped; do \
		rm -f $(XOR_DIR)/bad/$$kind.rpt; \
		$(XOR_PYTHON) scripts/xor_base.py --bad-copy $$kind $(XOR_A) $(XOR_DIR)/bad/$$kind.gds || exit 1; \
		$(XOR_PYTHON) scripts/xor_base.py $(XOR_A) $(XOR_DIR)/bad/$$kind.gds \
			--report $(XOR_DIR)/bad/$$kind.rpt > $(XOR_DIR)/bad/$$kind.log 2>&1; \
		status=$$?; \
		grep -E 'DIFFERS|differences at|Result' $(XOR_DIR)/bad/$$kind.rpt; \
		expected=1; [ $$kind = renamed ] && expected=0; \
		if [ $$status -eq $$expected ]; then echo "xor bad input: $$kind ended with exit $$status as it must"; \
		else echo "xor bad input: $$kind ended with exit $$status, where $$expected is expected"; misses=$$((misses + 1)); fi; \
	done; \
	test $$misses -eq 0
