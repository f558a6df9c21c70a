# ==============================================================================
# Makefile : build flow of opm
# ==============================================================================

TOP      = opm
BUILD   ?= build/$(TOP)
THREADS ?= 8

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export OPM_BUILD   = $(BUILD)
export OPM_THREADS = $(THREADS)

# RTL in the order of design.json, without the macro's simulation model
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
RTL_FILES ?= rtl/opm_pkg.sv $(filter-out rtl/opm_pkg.sv,$(wildcard rtl/*.sv))
endif

SDC_FUNC  = constraints/opm_func.sdc
SDC_SHIFT = constraints/opm_shift.sdc
SETTINGS  = flow/settings.tcl

.PHONY: all synth floorplan power scan global-place stitch place picture \
        check-floorplan check-floorplan-bad early eqcheck ci-flow versions clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage's stamp holds the hashes of its inputs and is rewritten only when one
# of them changes, so stages follow content and not dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/synth/opm.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(TOP) $(@D) $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log

synth: $(BUILD)/synth/opm.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# layout_stage NAME INPUT: flow/NAME.tcl reads the checkpoint INPUT and writes
# its own .odb and .def under $(BUILD)/NAME.
define layout_stage
$(BUILD)/$(1)/inputs.sha: flow/$(1).tcl $(SETTINGS) $(SDC_FUNC) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/opm.odb: $(BUILD)/$(1)/inputs.sha
	$$(LAYOUT) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || (tail -20 $$(@D)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/opm.v))
$(eval $(call layout_stage,power,$(BUILD)/floorplan/opm.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/power/opm.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap/opm.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place/opm.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/opm.odb))

floorplan:    $(BUILD)/floorplan/opm.odb
power:        $(BUILD)/power/opm.odb
scan:         $(BUILD)/scan_swap/opm.odb
global-place: $(BUILD)/global_place/opm.odb
stitch:       $(BUILD)/scan_stitch/opm.odb
place:        $(BUILD)/detail_place/opm.odb

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
runs/opm_placed.png: $(BUILD)/detail_place/opm.odb flow/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen OPM_PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture.log; exit 1)

picture: runs/opm_placed.png

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN = openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/detail_place/opm.odb
	OPM_CHECK_STAGE=floorplan OPM_CHECK_DEF=$(BUILD)/floorplan/opm.def $(CHECK_FLOORPLAN)
	OPM_CHECK_STAGE=placed OPM_CHECK_DEF=$(BUILD)/detail_place/opm.def $(CHECK_FLOORPLAN)

# The bad case has bank 5 turned to S and scan_in[3] moved to the west edge, and
# the check must fail on both.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if OPM_CHECK_STAGE=placed OPM_CHECK_DEF=tests/cases/opm_placed_bad.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep 'is turned to S' $(BUILD)/check_floorplan_bad.log
	@grep 'scan_in\[3\] lies at west' $(BUILD)/check_floorplan_bad.log
	@echo "check_floorplan failed on the bad floorplan, as it must"

# ------------------------------------------------------------------------------
# Sign-off before routing
# ------------------------------------------------------------------------------
early: $(BUILD)/detail_place/opm.odb
	signoff run signoff/opm.toml --early $(BUILD)/detail_place/opm.def

# ------------------------------------------------------------------------------
# Equivalence of a layout netlist, scan held off
# ------------------------------------------------------------------------------
EQ_STAGE ?= detail_place

eqcheck: $(BUILD)/$(EQ_STAGE)/opm.odb
	tclsh $(EQUIV_JOB) $(TOP) $(BUILD) $(THREADS) $(BUILD)/$(EQ_STAGE)/opm.v $(RTL_FILES)

# ------------------------------------------------------------------------------
# CI: the flow through global placement
# ------------------------------------------------------------------------------
ci-flow: $(BUILD)/scan_stitch/opm.odb
	OPM_CHECK_SDC=$(SDC_FUNC)  $(LAYOUT) flow/check_flow.tcl > $(BUILD)/check_flow_func.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(BUILD)/check_flow_func.log; exit 1)
	OPM_CHECK_SDC=$(SDC_SHIFT) $(LAYOUT) flow/check_flow.tcl > $(BUILD)/check_flow_shift.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(BUILD)/check_flow_shift.log; exit 1)
	grep -h 'check_flow:' $(BUILD)/check_flow_func.log $(BUILD)/check_flow_shift.log
	$(MAKE) eqcheck EQ_STAGE=scan_stitch

versions:
	@$(VERSION_SYNTHESIS); $(VERSION_LAYOUT); $(VERSION_EQUIVALENCE)

clean:
	rm -rf $(BUILD)

FORCE:
