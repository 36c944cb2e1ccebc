# Equivalence of the netlists with the RTL

EQUIVALENCE ?= eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries as synthesis reads them, with the regular-Vt clock gate and the SRAM view last
EQUIVALENCE_VT := $(or $(SYNTH_VT),LVT)
EQUIVALENCE_LIBS := $(foreach vt,$(EQUIVALENCE_VT), \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(if $(filter RVT,$(EQUIVALENCE_VT)),,$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib) \
	$(EQUIVALENCE_LIB_DIR)/fakeram_256x64.lib
equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
EQUIVALENCE_LIBERTY := $(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(patsubst %,'%',$(EQUIVALENCE_LIBS))))

.PHONY: equivalence equivalence-place equivalence-bad equivalence-synth equivalence-netlist equivalence-mapped \
	equivalence-mapped-paired equivalence-mapped-bad

# Reference from the RTL, without the scan outputs that only the netlist drives
# The job lets the unknowns of the RTL take any value, so the rule stops at an x that the RTL writes
# and at a finding that tools/eqcheck_findings.txt does not list.
$(BUILD)/equivalence/ref.v: $(RTL_FILES) design.json tools/equivalence.mk tools/eqcheck_findings.txt
	@mkdir -p $(@D) $(BUILD)/logs
	@if grep -nE "'[sS]?[bBoOdDhH]?[0-9a-fA-F_zZ?]*[xX]" $(RTL_FILES); then \
		echo "reference: the RTL writes x, which the equivalence job would let pass"; exit 1; \
	fi
	set -o pipefail; $(SYNTHESIS) ref --top vct -G LANES=$(LANES) --ignore-assertions \
	$(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	--findings $(@D)/ref.findings -o $@ $(RTL_FILES) 2>&1 | tee $(BUILD)/logs/reference.log
	set -o pipefail; sed -E -e 's/:[0-9]+:/:N:/' -e 's# [^ ]*/(rtl/[^/ ]+\.v):# \1:#' $(@D)/ref.findings \
	| { grep -Ev '^(wire|file|memory|module|box) '; test $$? -le 1; } \
	| { grep -vxF -f tools/eqcheck_findings.txt; test $$? -le 1; } > $(@D)/unexpected.txt
	@if [ -s $(@D)/unexpected.txt ]; then \
		echo "reference: findings that the equivalence job does not cover:"; cat $(@D)/unexpected.txt; \
		rm -f $@; exit 1; \
	fi
	@echo "reference: written, every finding covered"

# Check a netlist in the real build folder, since the checker refuses paths through links
# The arguments are the netlist, the folder of the run, a further job line, the exit status that passes
# and, for a check against a netlist instead of the RTL, that golden netlist, whose registers the job
# then pairs by name. Exit 2 (no answer) fails as a difference does.
define EQUIVALENCE_RUN
	@echo "equivalence: checking $(1) against $(or $(5),the RTL)"
	@set -o pipefail; \
	root=$$(realpath $(BUILD)); \
	work=equivalence/$(2); \
	rm -rf $$root/$$work; \
	mkdir -p $$root/$$work; \
	python3 tools/drop_ports.py $(1) $$root/$$work/net.v scan_out; \
	$(if $(5),python3 tools/drop_ports.py $(5) $$root/$$work/golden.v scan_out;) \
	sed -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" -e "s|@WORK@|$$work|g" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
		$(if $(5),tools/eqcheck_paired_job.yaml,tools/eqcheck_job.yaml) > $$root/$$work/job.yaml; \
	$(if $(3),echo '$(3)' >> $$root/$$work/job.yaml;) \
	cd $$root; \
	/usr/bin/time -f 'equivalence $(2): %e s' -a -o logs/times.txt \
		$(EQUIVALENCE) --config $$work/job.yaml 2>&1 | tee $$work/run.log; \
	status=$$?; \
	case $$status in \
		0) echo "equivalence: $(1) is equal to $(or $(5),the RTL)" ;; \
		1) echo "equivalence: $(1) differs from $(or $(5),the RTL) (exit 1), see $$root/$$work/report.json" ;; \
		2) echo "equivalence: no answer for $(1) (exit 2)" ;; \
		*) echo "equivalence: the check of $(1) could not run (exit $$status)" ;; \
	esac; \
	if [ $$status -ne $(4) ]; then echo "equivalence: exit $$status, where only $(4) passes"; exit 1; fi
endef

EQUIVALENCE_DEPENDS := $(BUILD)/synth/vct.v $(BUILD)/equivalence/ref.v tools/eqcheck_job.yaml tools/drop_ports.py

# Last netlist of the flow
equivalence: $(BUILD)/final/vct.odb $(EQUIVALENCE_DEPENDS)
	$(call EQUIVALENCE_RUN,$(BUILD)/final/vct.v,final,,0)

# Placed netlist, which still holds the tap cells
equivalence-place: $(BUILD)/place/vct.odb $(EQUIVALENCE_DEPENDS)
	$(call EQUIVALENCE_RUN,$(BUILD)/place/vct.v,place,ignored_cells: [TAPCELL_ASAP7_75t_L],0)

# Bad input: the last netlist with one gate's function changed, which must end in a difference
# The gate is the OR of the APB reset synchronizer, which synthesis and layout keep as written, turned
# into an AND, so that the APB registers never see the reset.
EQUIVALENCE_BAD_NET ?= \u_apb_reset_synchronizer/reset_out
EQUIVALENCE_BAD_FROM ?= OR2x2_ASAP7_75t_L
EQUIVALENCE_BAD_TO ?= AND2x2_ASAP7_75t_L

equivalence-bad: $(BUILD)/final/vct.odb $(EQUIVALENCE_DEPENDS) tools/swap_cell.py
	python3 tools/swap_cell.py $(BUILD)/final/vct.v $(BUILD)/equivalence/bad.v \
		'$(EQUIVALENCE_BAD_NET)' $(EQUIVALENCE_BAD_FROM) $(EQUIVALENCE_BAD_TO)
	$(call EQUIVALENCE_RUN,$(BUILD)/equivalence/bad.v,bad,,1)

# Synthesized netlist, and a netlist that the caller names
# These depend on synthesis and the reference alone, so that a stepping's copy under its own BUILD can
# use them without the layout stages.
equivalence-synth: $(EQUIVALENCE_DEPENDS)
	$(call EQUIVALENCE_RUN,$(BUILD)/synth/vct.v,synth,,0)

equivalence-netlist: $(EQUIVALENCE_DEPENDS)
	$(call EQUIVALENCE_RUN,$(NETLIST),netlist,,0)

# Netlist that the caller names, with instances renamed from a map first
# A spare flip-flop that an ECO wires up as a register keeps its spare name, and a register can be named
# otherwise by another synthesis run, so the search finds no partner for either and gives no answer. The
# copy takes the names of NETLIST_MAP, the synthesis's own. It is checked against the RTL, and against the
# synthesized netlist with registers paired by name, under which a wrong map ends in a difference.
EQUIVALENCE_RENAME = python3 scripts/rename_instances.py $(NETLIST) $(BUILD)/equivalence/$(1).v $(2)

# An ECO may give a register that the RTL clocks through a clock gate a free leaf of the same clock and a
# hold mux on its D pin. Set EQUIVALENCE_GATES_AS_ENABLES=1 to let the checker take a library clock gate for
# the enable of its flip-flops in the mapped runs.
EQUIVALENCE_MAPPED_JOB = $(if $(EQUIVALENCE_GATES_AS_ENABLES),clock_gates: as_enables)
EQUIVALENCE_MAPPED_DEPENDS := $(EQUIVALENCE_DEPENDS) $(NETLIST) tools/eqcheck_paired_job.yaml scripts/rename_instances.py

equivalence-mapped: $(EQUIVALENCE_MAPPED_DEPENDS) $(NETLIST_MAP)
	$(call EQUIVALENCE_RENAME,mapped,$(NETLIST_MAP))
	$(call EQUIVALENCE_RUN,$(BUILD)/equivalence/mapped.v,mapped,$(EQUIVALENCE_MAPPED_JOB),0)
	$(call EQUIVALENCE_RUN,$(BUILD)/equivalence/mapped.v,mapped_paired,$(EQUIVALENCE_MAPPED_JOB),0,$(BUILD)/synth/vct.v)

# The paired run alone, for a layout netlist whose synthesis is proved against the RTL by equivalence-synth
equivalence-mapped-paired: $(EQUIVALENCE_MAPPED_DEPENDS) $(NETLIST_MAP)
	$(call EQUIVALENCE_RENAME,mapped,$(NETLIST_MAP))
	$(call EQUIVALENCE_RUN,$(BUILD)/equivalence/mapped.v,mapped_paired,$(EQUIVALENCE_MAPPED_JOB),0,$(BUILD)/synth/vct.v)

# Bad input: the same netlist renamed from a wrong map, which must end in a difference
equivalence-mapped-bad: $(EQUIVALENCE_MAPPED_DEPENDS) $(NETLIST_MAP_BAD)
	$(call EQUIVALENCE_RENAME,mapped_bad,$(NETLIST_MAP_BAD))
	$(call EQUIVALENCE_RUN,$(BUILD)/equivalence/mapped_bad.v,mapped_bad,$(EQUIVALENCE_MAPPED_JOB),1,$(BUILD)/synth/vct.v)
