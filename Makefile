# ==============================================================================
# Makefile : build flow of opm
# ==============================================================================

TOP      = opm
BUILD   ?= build/$(TOP)
THREADS ?= 10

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
SETTINGS  = flow/settings.tcl flow/libraries.tcl flow/stage.tcl

.PHONY: all synth floorplan power scan global-place clock-gates stitch place picture \
        check-floorplan check-floorplan-bad early equivalence equivalence-bad ci-flow versions clean FORCE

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
$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/libraries.tcl tools/tools.mk FORCE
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
# layout_stage NAME INPUT [SCRIPTS]: flow/NAME.tcl reads the checkpoint INPUT
# and writes its own .odb and .def under $(BUILD)/NAME. SCRIPTS are the files
# that it sources besides the settings.
define layout_stage
$(BUILD)/$(1)/inputs.sha: flow/$(1).tcl $(3) $(SETTINGS) $(SDC_FUNC) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/opm.odb: $(BUILD)/$(1)/inputs.sha
	$$(LAYOUT) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || (tail -20 $$(@D)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/opm.v))
$(eval $(call layout_stage,power,$(BUILD)/floorplan/opm.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/power/opm.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap/opm.odb))
$(eval $(call layout_stage,clock_gates,$(BUILD)/global_place/opm.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/clock_gates/opm.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/opm.odb))

floorplan:    $(BUILD)/floorplan/opm.odb
power:        $(BUILD)/power/opm.odb
scan:         $(BUILD)/scan_swap/opm.odb
global-place: $(BUILD)/global_place/opm.odb
clock-gates:  $(BUILD)/clock_gates/opm.odb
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
# The synthesized netlist is proved equal to the RTL, and the layout netlist,
# whose clock gates have regional copies, equal to the synthesized netlist
# register by register.
EQ_STAGE ?= detail_place

equivalence: $(BUILD)/$(EQ_STAGE)/opm.odb
	tclsh $(EQUIV_JOB) $(TOP) $(BUILD) $(THREADS) $(BUILD)/synth/opm.v $(RTL_FILES)
	tclsh $(EQUIV_SYNTH_JOB) $(TOP) $(BUILD)/$(EQ_STAGE) $(THREADS) $(BUILD)/$(EQ_STAGE)/opm.v $(BUILD)/synth/opm.v

# The ready flop of the synthesized netlist takes its own output, and the proof
# against the RTL must find the difference.
EQUIV_CASE = tests/cases/synth_ready_held.txt
EQUIV_BAD  = $(BUILD)/equivalence_bad

equivalence-bad: $(BUILD)/synth/opm.v
	@rm -rf $(EQUIV_BAD); mkdir -p $(EQUIV_BAD)/synth
	tclsh scripts/break_netlist.tcl $(BUILD)/synth/opm.v $(EQUIV_CASE) $(EQUIV_BAD)/synth/opm.v
	cp -r $(BUILD)/synth/stages $(EQUIV_BAD)/synth/
	@if tclsh $(EQUIV_JOB) $(TOP) $(EQUIV_BAD) $(THREADS) $(EQUIV_BAD)/synth/opm.v $(RTL_FILES) \
	    > $(EQUIV_BAD)/equivalence.log 2>&1; then \
	  echo "the equivalence with the RTL passed a ready flop that holds its state"; exit 1; fi
	@grep 'differs from the RTL' $(EQUIV_BAD)/equivalence.log
	@echo "the equivalence with the RTL failed on the held ready flop, as it must"

# ------------------------------------------------------------------------------
# CI: the flow through global placement
# ------------------------------------------------------------------------------
ci-flow: $(BUILD)/scan_stitch/opm.odb
	OPM_CHECK_SDC=$(SDC_FUNC)  $(LAYOUT) flow/check_flow.tcl > $(BUILD)/check_flow_func.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(BUILD)/check_flow_func.log; exit 1)
	OPM_CHECK_SDC=$(SDC_SHIFT) $(LAYOUT) flow/check_flow.tcl > $(BUILD)/check_flow_shift.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(BUILD)/check_flow_shift.log; exit 1)
	grep -h 'check_flow:' $(BUILD)/check_flow_func.log $(BUILD)/check_flow_shift.log
	$(MAKE) equivalence EQ_STAGE=scan_stitch
	$(MAKE) equivalence-bad

versions:
	@$(VERSION_SYNTHESIS); $(VERSION_LAYOUT); $(VERSION_EQUIVALENCE); $(VERSION_SIMULATION)

clean:
	rm -rf $(BUILD)

FORCE:

# ------------------------------------------------------------------------------
# Own checks: scan shift, reset X, handshakes, clocks and Vt mix, clock slew
# ------------------------------------------------------------------------------
# Each check has a twin that runs it on a bad input from tests/cases/ and
# passes only when the check fails there for that reason.
CHECKS        = $(BUILD)/checks
SCAN_NETLIST  ?= $(BUILD)/scan_stitch/opm.v
XPROP_NETLIST ?= $(BUILD)/synth/opm.v
CHECK_LAYOUT  = openroad -no_splash -exit

# Until the tree is built, the clock checks read the placed layout with ideal clocks.
CLOCK_DEF  ?= $(firstword $(wildcard $(BUILD)/finish/opm.def $(BUILD)/route/opm.def $(BUILD)/cts/opm.def) $(BUILD)/detail_place/opm.def)
CLOCK_SPEF ?= $(firstword $(wildcard $(BUILD)/finish/opm.spef $(BUILD)/route/opm.spef))
CLOCK_TREE ?= $(if $(filter %/detail_place/opm.def,$(CLOCK_DEF)),ideal,propagated)
CLOCK_ENV   = OPM_CHECK_DEF=$(CLOCK_DEF) OPM_CHECK_SPEF=$(CLOCK_SPEF) OPM_CHECK_CLOCKS=$(CLOCK_TREE)

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-handshake-reset check-handshake-reset-bad \
        check-clocks check-clocks-bad check-slew check-slew-bad tree-figures

$(CHECKS)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@

check-scan: $(CHECKS)/cells.v
	tclsh scripts/check_scan.tcl $(SCAN_NETLIST) $(CHECKS)/scan

# Chain 5 is cut at its 200th flop.
check-scan-bad: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan_bad
	tclsh scripts/break_netlist.tcl $(SCAN_NETLIST) tests/cases/scan_chain_cut.txt $(CHECKS)/scan_bad/opm.v
	@if tclsh scripts/check_scan.tcl $(CHECKS)/scan_bad/opm.v $(CHECKS)/scan_bad > $(CHECKS)/scan_bad.log 2>&1; then \
	  echo "check_scan passed a cut chain"; exit 1; fi
	@grep 'chain  5 FAIL' $(CHECKS)/scan_bad.log
	@echo "check_scan failed on the cut chain, as it must"

check-xprop: $(CHECKS)/cells.v
	OPM_SIMULATE_4STATE="$(SIMULATE_4STATE)" tclsh scripts/check_xprop.tcl $(CHECKS)/xprop_rtl $(RTL_FILES)
	OPM_SIMULATE_4STATE="$(SIMULATE_4STATE)" tclsh scripts/check_xprop.tcl $(CHECKS)/xprop_netlist $(XPROP_NETLIST)

# The flop behind opd_req_ready holds its own state and never sees the reset.
# Then a simulator that hangs is stopped at the check's limit.
check-xprop-bad: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/xprop_bad
	tclsh scripts/break_netlist.tcl $(XPROP_NETLIST) tests/cases/xprop_ready_held.txt $(CHECKS)/xprop_bad/opm.v
	@if OPM_SIMULATE_4STATE="$(SIMULATE_4STATE)" tclsh scripts/check_xprop.tcl $(CHECKS)/xprop_bad $(CHECKS)/xprop_bad/opm.v \
	    > $(CHECKS)/xprop_bad.log 2>&1; then echo "check_xprop passed a flop without reset"; exit 1; fi
	@grep 'opd_req_ready is unknown' $(CHECKS)/xprop_bad.log
	@echo "check_xprop failed on the flop without reset, as it must"
	@if OPM_SIMULATE_4STATE="sh -c {sleep 30}" OPM_XPROP_LIMIT=2 tclsh scripts/check_xprop.tcl $(CHECKS)/xprop_hung \
	    $(XPROP_NETLIST) > $(CHECKS)/xprop_hung.log 2>&1; then echo "check_xprop passed a hung simulation"; exit 1; fi
	@grep 'did not end within 2 s' $(CHECKS)/xprop_hung.log
	@echo "check_xprop failed on the hung simulation, as it must"

# The command and status crossings are swept with each reset. The modules come
# from RTL_FILES, so the ECO sign-off runs the check on its patched tree.
check-handshake-reset:
	@mkdir -p $(CHECKS)
	OPM_SIMULATE_4STATE="$(SIMULATE_4STATE)" tclsh scripts/check_handshake_reset.tcl $(CHECKS)/handshake_reset $(RTL_FILES)

# Each case is applied to its own copy of rtl/ by the exact patch command of
# the ECO sources. In the first the status word is cleared by the resets again,
# in the second the core is armed by them, and the check must fail on each for
# that reason.
HANDSHAKE_BAD = $(CHECKS)/handshake_bad

define handshake_bad_case
	@rm -rf $(HANDSHAKE_BAD)/$(1); mkdir -p $(HANDSHAKE_BAD)/$(1)
	cp -r rtl $(HANDSHAKE_BAD)/$(1)/
	$(ECO_PATCH) -d $(HANDSHAKE_BAD)/$(1) < tests/cases/$(1).patch
	@if OPM_SIMULATE_4STATE="$(SIMULATE_4STATE)" tclsh scripts/check_handshake_reset.tcl $(HANDSHAKE_BAD)/$(1)/work \
	    $(HANDSHAKE_BAD)/$(1)/rtl/*.sv > $(HANDSHAKE_BAD)/$(1).log 2>&1; then \
	  echo "check_handshake_reset passed $(1)"; exit 1; fi
	@grep -m 2 '$(2)' $(HANDSHAKE_BAD)/$(1).log
	@grep 'wrong' $(HANDSHAKE_BAD)/$(1).log
endef

check-handshake-reset-bad:
	$(call handshake_bad_case,handshake_status_cleared,the register side captured)
	$(call handshake_bad_case,handshake_command_armed,after a reset had reached the core)
	@echo "check_handshake_reset failed on the cleared status word and on the armed core, as it must"

check-clocks:
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do \
	  $(CLOCK_ENV) OPM_CHECK_SDC=constraints/opm_$$mode.sdc $(CHECK_LAYOUT) scripts/check_clocks.tcl \
	    > $(CHECKS)/clocks_$$mode.log 2>&1 || status=1; \
	  grep '^check_clocks' $(CHECKS)/clocks_$$mode.log; done; exit $$status

# The register behind opd_req_ready is given a clock latency of 80 ps of its own.
check-clocks-bad:
	@mkdir -p $(CHECKS)
	@if $(CLOCK_ENV) OPM_CHECK_SDC=$(SDC_FUNC) OPM_CHECK_EXTRA_SDC=tests/cases/port_register_apart.sdc \
	    $(CHECK_LAYOUT) scripts/check_clocks.tcl > $(CHECKS)/clocks_bad.log 2>&1; then \
	  echo "check_clocks passed a port register apart from the others"; exit 1; fi
	@grep 'opd_req_ready.* from the mean insertion' $(CHECKS)/clocks_bad.log
	@echo "check_clocks failed on the port register apart from the others, as it must"

check-slew:
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do \
	  $(CLOCK_ENV) OPM_CHECK_SDC=constraints/opm_$$mode.sdc $(CHECK_LAYOUT) scripts/check_slew.tcl \
	    > $(CHECKS)/slew_$$mode.log 2>&1 || status=1; \
	  grep '^check_slew' $(CHECKS)/slew_$$mode.log; done; exit $$status

# Counts of clock gates, tree buffers and delay cells by the path they serve,
# and the insertion of clk at SS, for the run records
tree-figures:
	@mkdir -p $(CHECKS)
	$(CLOCK_ENV) OPM_CHECK_SDC=$(SDC_FUNC) $(CHECK_LAYOUT) scripts/tree_figures.tcl > $(CHECKS)/tree_figures.log 2>&1 \
	  || (tail -20 $(CHECKS)/tree_figures.log; exit 1)
	grep '^tree_figures' $(CHECKS)/tree_figures.log

# A clock-path limit of 20 ps, which no clock tree pin meets.
check-slew-bad:
	@mkdir -p $(CHECKS)
	@if $(CLOCK_ENV) OPM_CHECK_SDC=$(SDC_FUNC) OPM_CHECK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc \
	    $(CHECK_LAYOUT) scripts/check_slew.tcl > $(CHECKS)/slew_bad.log 2>&1; then \
	  echo "check_slew passed a clock-path limit of 20 ps"; exit 1; fi
	@grep "over the SDC's clock-path limit of 20 ps" $(CHECKS)/slew_bad.log
	@echo "check_slew failed on the 20 ps clock-path limit, as it must"

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------
.PHONY: cts route finish gds picture-routed picture-final signoff check-floorplan-final

$(eval $(call layout_stage,cts,$(BUILD)/detail_place/opm.odb,flow/input_buffers.tcl flow/scan_order.tcl))
$(eval $(call layout_stage,route,$(BUILD)/cts/opm.odb))
$(eval $(call layout_stage,finish,$(BUILD)/route/opm.odb))

cts:    $(BUILD)/cts/opm.odb
route:  $(BUILD)/route/opm.odb
finish: $(BUILD)/finish/opm.odb

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

$(BUILD)/finish/opm.gds: $(BUILD)/finish/opm.odb flow/gds.py
	klayout -zz -rd def_file=$(BUILD)/finish/opm.def -rd out=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py \
	  > $(BUILD)/finish/gds.log 2>&1 || (tail -20 $(BUILD)/finish/gds.log; exit 1)

gds: $(BUILD)/finish/opm.gds

runs/opm_routed.png: $(BUILD)/finish/opm.odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen OPM_PICTURE=$@ openroad -no_splash -exit flow/picture_routed.tcl \
	  > $(BUILD)/picture_routed.log 2>&1 || (tail -20 $(BUILD)/picture_routed.log; exit 1)

picture-routed: runs/opm_routed.png

# Cells and banks of the final layout without wires, so the floorplan reads
runs/opm_final.png: $(BUILD)/finish/opm.odb flow/picture_final.tcl
	QT_QPA_PLATFORM=offscreen OPM_PICTURE=$@ openroad -no_splash -exit flow/picture_final.tcl \
	  > $(BUILD)/picture_final.log 2>&1 || (tail -20 $(BUILD)/picture_final.log; exit 1)

picture-final: runs/opm_final.png

# Sign-off runs on the GDS and the final DEF and records its figures in
# runs/signoff.csv. Every own check runs beside it on the final layout and its
# netlist, even when one fails, so that one call lists every miss, and their
# output follows the sign-off's. The ECO revision, built on this base before
# either run starts, then gets its own sign-off and checks. A release run
# compares its figures with the record, so it takes SIGNOFF_FLAGS=--release
# once a run with the default --record has written them.
OWN_CHECKS    = check-floorplan check-floorplan-final check-ready check-scan check-xprop check-handshake-reset \
                check-clocks check-slew prove-idle-mutants
FINAL_CHECKS  = SCAN_NETLIST=$(BUILD)/finish/opm.v XPROP_NETLIST=$(BUILD)/finish/opm.v
SIGNOFF_FLAGS ?= --record

signoff: $(BUILD)/finish/opm.gds $(BUILD)/eco_a/opm.gds $(BUILD)/eco_b/opm.gds
	@mkdir -p $(CHECKS); status=0; \
	( own=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) || own=1; done; \
	  exit $$own ) > $(CHECKS)/own.log 2>&1 & checks=$$!; \
	signoff run signoff/opm.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; cat $(CHECKS)/own.log; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# The floorplan targets on the final layout, fill and all
FINAL_STAGE ?= placed
FINAL_DEF   ?= $(BUILD)/finish/opm.def

# It reads the final DEF as it stands and never rebuilds it, since the ECO
# sign-off calls it with the patched RTL, which would rebuild the base.
check-floorplan-final: $(FINAL_DEF)
	OPM_CHECK_STAGE=$(FINAL_STAGE) OPM_CHECK_DEF=$(FINAL_DEF) $(CHECK_FLOORPLAN)

# Survivors 11 and 17 of the mutant draw change a bank's write-data register
# only while the bank does not write. The proof holds each against the bank as
# written, and a case that loses a write must fail it.
.PHONY: prove-idle-mutants
prove-idle-mutants:
	scripts/prove_idle_mutants.sh $(BUILD)/idle_mutants

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The test command of the README. Function checks by sign-off, the flow through
# global placement with its constraint, macro and supply checks and the
# equivalence of the stitched netlist, then detailed placement with the early
# sign-off and the floorplan and scan target check with its failing case, the
# ready path, the bank proof, the four-state reset simulation of the RTL and
# the synthesized netlist and the handshake reset check with their failing
# cases.
CI_STEPS = ci-function ci-flow ci-early check-floorplan check-floorplan-bad check-ready prove-idle-mutants \
           check-xprop check-xprop-bad check-handshake-reset check-handshake-reset-bad

ci:
	scripts/run_steps.sh $(CI_STEPS)

ci-function:
	signoff run signoff/opm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early: $(BUILD)/detail_place/opm.odb
	signoff run signoff/opm.toml --early $(BUILD)/detail_place/opm.def --out build/signoff/ci_early

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The views of a revision are taken from its final layout as it stands, which
# make finish gds builds for the base. They never rebuild it, so a missing
# input stops the step. handoff-eco takes the layout with ECO A and ECO B.
.PHONY: handoff handoff-check handoff-check-bad handoff-eco handoff-eco-check

HANDOFF_REVISION ?= base
FINAL            ?= $(BUILD)/finish
HANDOFF          ?= $(BUILD)/handoff
ECO_FINAL        ?= $(BUILD)/eco_b
ECO_HANDOFF      ?= $(BUILD)/handoff_eco
HANDOFF_LOGS      = $(HANDOFF)/logs
HANDOFF_THREADS   = 2
HANDOFF_CORNERS   = SS FF TT
FINAL_VIEWS       = $(FINAL)/opm.odb $(FINAL)/opm.gds $(FINAL)/opm.v $(FINAL)/opm.def $(FINAL)/opm.spef
HANDOFF_LAYOUT    = OPM_HANDOFF=$(HANDOFF) OPM_FINAL=$(FINAL) OPM_REVISION=$(HANDOFF_REVISION) \
                    OPM_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff.tcl
HANDOFF_CHECK     = openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff.tcl
HANDOFF_TIMING    = sta -no_splash -exit scripts/check_handoff_liberty.tcl
HANDOFF_GDS       = klayout -zz -rd gds=$(HANDOFF)/opm.gds -r scripts/check_handoff_gds.py
HANDOFF_SDC       = OPM_CHECK_HANDOFF=$(HANDOFF) OPM_THREADS=$(HANDOFF_THREADS) $(LAYOUT) scripts/check_handoff_sdc.tcl

# Each mode's handed-over constraint file with the project file that it resolves
HANDOFF_SDC_VIEWS = func:$(SDC_FUNC) shift:$(SDC_SHIFT)

handoff:
	@for input in $(FINAL_VIEWS) $(SDC_FUNC) $(SDC_SHIFT); do \
	  test -s $$input || { echo "handoff: $$input is missing"; exit 1; }; done
	@mkdir -p $(HANDOFF_LOGS)
	cp $(FINAL_VIEWS) $(HANDOFF)/
	@for view in abstract func shift $(HANDOFF_CORNERS); do \
	  echo "handoff: $$view"; \
	  OPM_HANDOFF_VIEW=$$view $(HANDOFF_LAYOUT) > $(HANDOFF_LOGS)/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$$view.log; exit 1; }; done
	@ls -l $(HANDOFF)

# Each mode's constraints are timed twice on the handed-over layout, the
# project's with the SDC procedures and then the handed-over file without it. The
# models' constraints are read alone and held to the functional file.
handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	OPM_CHECK_HANDOFF=$(HANDOFF) $(HANDOFF_CHECK) > $(HANDOFF_LOGS)/check.log 2>&1 || status=1; \
	grep '^check_handoff' $(HANDOFF_LOGS)/check.log || tail -20 $(HANDOFF_LOGS)/check.log; \
	OPM_CHECK_HANDOFF=$(HANDOFF) OPM_CHECK_MODELS="$(HANDOFF_CORNERS)" $(HANDOFF_TIMING) \
	  > $(HANDOFF_LOGS)/check_liberty.log 2>&1 || status=1; \
	grep '^check_handoff_liberty' $(HANDOFF_LOGS)/check_liberty.log || tail -20 $(HANDOFF_LOGS)/check_liberty.log; \
	$(HANDOFF_GDS) > $(HANDOFF_LOGS)/check_gds.log 2>&1 || status=1; \
	grep '^check_handoff_gds' $(HANDOFF_LOGS)/check_gds.log || tail -20 $(HANDOFF_LOGS)/check_gds.log; \
	for pair in $(HANDOFF_SDC_VIEWS); do \
	  view=$${pair%%:*}; log=$(HANDOFF_LOGS)/check_sdc_$$view; rm -f $$log.table; \
	  OPM_CHECK_ROLE=reference OPM_CHECK_VIEW=$$view OPM_CHECK_SDC=$${pair#*:} OPM_CHECK_TABLE=$$log.table \
	    $(HANDOFF_SDC) > $${log}_reference.log 2>&1 || status=1; \
	  grep '^check_handoff_sdc' $${log}_reference.log || tail -20 $${log}_reference.log; \
	  OPM_CHECK_ROLE=standalone OPM_CHECK_VIEW=$$view OPM_CHECK_SDC=$(HANDOFF)/opm_$$view.sdc OPM_CHECK_TABLE=$$log.table \
	    $(HANDOFF_SDC) > $$log.log 2>&1 || status=1; \
	  grep '^check_handoff_sdc' $$log.log || tail -20 $$log.log; done; \
	OPM_CHECK_ROLE=standalone OPM_CHECK_VIEW=model OPM_CHECK_SDC=$(HANDOFF)/opm_model.sdc OPM_CHECK_TABLE= \
	  $(HANDOFF_SDC) > $(HANDOFF_LOGS)/check_sdc_model.log 2>&1 || status=1; \
	grep '^check_handoff_sdc' $(HANDOFF_LOGS)/check_sdc_model.log || tail -20 $(HANDOFF_LOGS)/check_sdc_model.log; \
	exit $$status

handoff-eco:
	$(MAKE) --no-print-directory handoff FINAL=$(ECO_FINAL) HANDOFF=$(ECO_HANDOFF) HANDOFF_REVISION=eco

handoff-eco-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(ECO_HANDOFF)

# The abstract loses one pin, the SS model is cut short, the FF model is the SS
# model renamed, and the functional constraints are broken three ways, as the
# case files say. Each check must fail for that reason.
HANDOFF_CASE     = tests/cases/handoff_views_broken.txt
HANDOFF_SDC_CASE = tests/cases/handoff_sdc_broken.txt
HANDOFF_BAD      = $(HANDOFF_LOGS)/bad

handoff-check-bad:
	@mkdir -p $(HANDOFF_BAD)
	@pin=$$(awk '$$1 == "remove_pin" { print $$2 }' $(HANDOFF_CASE)); \
	lines=$$(awk '$$1 == "cut_liberty" { print $$2 }' $(HANDOFF_CASE)); \
	test -n "$$pin" -a -n "$$lines" || { echo "$(HANDOFF_CASE) names no pin or cut"; exit 1; }; \
	test -s $(HANDOFF)/opm.lef -a -s $(HANDOFF)/opm_SS.lib || { echo "no views in $(HANDOFF) to break"; exit 1; }; \
	awk -v pin="$$pin" '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } $$1 == "END" && $$2 == pin { skip = 0 }' \
	  $(HANDOFF)/opm.lef > $(HANDOFF_BAD)/opm.lef; \
	head -n $$lines $(HANDOFF)/opm_SS.lib > $(HANDOFF_BAD)/opm_SS.lib; \
	if OPM_CHECK_HANDOFF=$(HANDOFF) OPM_CHECK_LEF=$(HANDOFF_BAD)/opm.lef $(HANDOFF_CHECK) \
	    > $(HANDOFF_BAD)/check.log 2>&1; then echo "check_handoff passed an abstract without $$pin"; exit 1; fi; \
	grep -F "port $$pin is missing from the abstract" $(HANDOFF_BAD)/check.log || exit 1; \
	if OPM_CHECK_HANDOFF=$(HANDOFF_BAD) OPM_CHECK_LEF=$(HANDOFF)/opm.lef OPM_CHECK_MODELS=SS $(HANDOFF_TIMING) \
	    > $(HANDOFF_BAD)/check_liberty.log 2>&1; then echo "check_handoff_liberty passed a cut model"; exit 1; fi; \
	grep 'opm_SS.lib does not read' $(HANDOFF_BAD)/check_liberty.log || exit 1; \
	grep -q '^fast_from_slow' $(HANDOFF_CASE) || { echo "$(HANDOFF_CASE) names no slow fast model"; exit 1; }; \
	mkdir -p $(HANDOFF_BAD)/corners; cp $(HANDOFF)/opm_TT.lib $(HANDOFF_BAD)/corners/; \
	sed 's/opm_SS/opm_FF/' $(HANDOFF)/opm_SS.lib > $(HANDOFF_BAD)/corners/opm_FF.lib; \
	if OPM_CHECK_HANDOFF=$(HANDOFF_BAD)/corners OPM_CHECK_LEF=$(HANDOFF)/opm.lef OPM_CHECK_MODELS="FF TT" $(HANDOFF_TIMING) \
	    > $(HANDOFF_BAD)/check_corners.log 2>&1; then echo "check_handoff_liberty passed a fast model with slow delays"; exit 1; fi; \
	grep 'clock to output of opm_FF.lib' $(HANDOFF_BAD)/check_corners.log || exit 1; \
	echo "the hand-off checks failed on the broken abstract and models, as they must"
	@test -s $(HANDOFF)/opm_func.sdc || { echo "no constraints in $(HANDOFF) to break"; exit 1; }; \
	awk '$$1 == "prepend" { sub(/^prepend +/, ""); print }' $(HANDOFF_SDC_CASE) > $(HANDOFF_BAD)/source.sdc; \
	cat $(HANDOFF)/opm_func.sdc >> $(HANDOFF_BAD)/source.sdc; \
	cp $(HANDOFF)/opm_func.sdc $(HANDOFF_BAD)/port.sdc; \
	awk '$$1 == "append" { sub(/^append +/, ""); print }' $(HANDOFF_SDC_CASE) >> $(HANDOFF_BAD)/port.sdc; \
	from=$$(awk '$$1 == "budget" { print $$2 }' $(HANDOFF_SDC_CASE)); \
	to=$$(awk '$$1 == "budget" { print $$3 }' $(HANDOFF_SDC_CASE)); \
	sed "s/-max $$from /-max $$to /" $(HANDOFF)/opm_func.sdc > $(HANDOFF_BAD)/budget.sdc; \
	for bad in source port budget; do \
	  cmp -s $(HANDOFF)/opm_func.sdc $(HANDOFF_BAD)/$$bad.sdc && { echo "$(HANDOFF_SDC_CASE) leaves $$bad.sdc unbroken"; exit 1; }; done; \
	OPM_CHECK_ROLE=reference OPM_CHECK_VIEW=func OPM_CHECK_SDC=$(SDC_FUNC) OPM_CHECK_TABLE=$(HANDOFF_BAD)/func.table \
	  $(HANDOFF_SDC) > $(HANDOFF_BAD)/sdc_reference.log 2>&1 || { tail -20 $(HANDOFF_BAD)/sdc_reference.log; exit 1; }; \
	for bad in source port budget; do \
	  if OPM_CHECK_ROLE=standalone OPM_CHECK_VIEW=func OPM_CHECK_SDC=$(HANDOFF_BAD)/$$bad.sdc OPM_CHECK_TABLE=$(HANDOFF_BAD)/func.table \
	      $(HANDOFF_SDC) > $(HANDOFF_BAD)/sdc_$$bad.log 2>&1; then echo "check_handoff_sdc passed $$bad.sdc"; exit 1; fi; done; \
	grep -F 'source.sdc sources /opt/signoff/sdc.tcl' $(HANDOFF_BAD)/sdc_source.log || exit 1; \
	grep -F "port 'opd_spare' not found" $(HANDOFF_BAD)/sdc_port.log || exit 1; \
	grep -m 3 'ps from the project constraints' $(HANDOFF_BAD)/sdc_budget.log || exit 1; \
	echo "the constraint check failed on the three broken files, as it must"

# ------------------------------------------------------------------------------
# Ready flop input path
# ------------------------------------------------------------------------------
# The ready flop's input is budgeted at 700 ps at SS, so that ECO A's gate
# fits. The ECO revisions hold back no set for a load/unload request, so their
# check also requires that no path from the port reaches the ready flop. The
# failing cases time the same layout against 300 ps, and require of the base,
# which has that path, that it has none.
READY_DB      ?= $(BUILD)/detail_place/opm.odb
READY_NO_PATH ?=

check-ready: $(BUILD)/detail_place/opm.odb
	OPM_READY_DB=$(READY_DB) OPM_READY_BUDGET=700 OPM_READY_NO_PATH="$(READY_NO_PATH)" $(LAYOUT) scripts/check_ready_path.tcl \
	  > $(BUILD)/check_ready.log 2>&1 \
	  || (grep -E 'ready path|FAIL|Error' $(BUILD)/check_ready.log; exit 1)
	grep -E 'ready path|check_ready_path' $(BUILD)/check_ready.log

check-ready-bad: $(BUILD)/detail_place/opm.odb
	@if OPM_READY_BUDGET=300 $(LAYOUT) scripts/check_ready_path.tcl > $(BUILD)/check_ready_bad.log 2>&1; then \
	  echo "check_ready_path passed a 300 ps budget"; exit 1; fi
	@grep 'OVER' $(BUILD)/check_ready_bad.log
	@if OPM_READY_BUDGET=700 OPM_READY_NO_PATH=load_unload $(LAYOUT) scripts/check_ready_path.tcl \
	    > $(BUILD)/check_ready_bad_path.log 2>&1; then \
	  echo "check_ready_path passed the base's load/unload path"; exit 1; fi
	@grep 'a path from load_unload reaches' $(BUILD)/check_ready_bad_path.log
	@echo "check_ready_path failed on a 300 ps budget and on the base's load/unload path, as it must"

# ------------------------------------------------------------------------------
# ECO revisions
# ------------------------------------------------------------------------------
include mk/eco_src.mk
include mk/eco_flow.mk

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------
include model/model.mk
