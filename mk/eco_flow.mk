# ==============================================================================
# eco_flow.mk : ECO A and ECO B on the routed database
# ==============================================================================

# ECO A starts from the base's final database and ECO B from ECO A's. Each
# revision is synthesized from its patched sources as the base is, and its
# layout stage takes the changed cones of that netlist.
ECO_BASE     ?= $(BUILD)/finish
ECO_START_a   = $(ECO_BASE)/opm.odb
ECO_START_b   = $(BUILD)/eco_a/opm.odb
ECO_REVISIONS = a b

.PHONY: eco-synth eco-a eco-b eco-gds eco-equivalence eco-equivalence-bad eco-signoff

# ------------------------------------------------------------------------------
# Design file of each revision
# ------------------------------------------------------------------------------
# Sign-off reads paths from the repository root, so the copy's sources and
# bench are given with the folder of the patched tree.
define eco_design_rule
$(ECO_SRC)/design_$(1).json: $(ECO_SRC)/src_$(1)/design.json
	python3 -c 'import json, sys; \
	  tree = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	  moved = lambda path: path if path.startswith(("doc/", "flow/", "constraints/")) else tree + "/" + path; \
	  design["files"] = [moved(f) for f in design["files"]]; \
	  design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $$< $(ECO_SRC)/src_$(1) $$@
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_design_rule,$(revision))))

# ------------------------------------------------------------------------------
# Synthesis of each revision
# ------------------------------------------------------------------------------
# As the base: the same script, constraints and threads, with the patched RTL
# in the order of its design file and without the macro's model.
define eco_synth_rule
$(BUILD)/eco_$(1)/synth/inputs.sha: $(ECO_SRC)/src_$(1).sha $(ECO_SRC)/src_$(1)/design.json $(SDC_FUNC) \
                                    tools/synth.tcl flow/libraries.tcl tools/tools.mk FORCE
	$$(stamp)

$(BUILD)/eco_$(1)/synth/opm.v: $(BUILD)/eco_$(1)/synth/inputs.sha
	rm -rf $$(@D)/stages
	files=$$$$(cd $(ECO_SRC)/src_$(1) && python3 -c 'import json; \
	  print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))'); \
	$(SYNTHESIZE) $(TOP) $$(@D) $(THREADS) $(SDC_FUNC) $$$$(for f in $$$$files; do echo $(ECO_SRC)/src_$(1)/$$$$f; done) \
	  > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $$(@D)/synth.log
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_synth_rule,$(revision))))

eco-synth: $(BUILD)/eco_a/synth/opm.v $(BUILD)/eco_b/synth/opm.v

# ------------------------------------------------------------------------------
# Layout of each revision
# ------------------------------------------------------------------------------
define eco_layout_rule
$(BUILD)/eco_$(1)/inputs.sha: flow/eco_$(1).tcl flow/eco_stage.tcl flow/eco.tcl flow/input_buffers.tcl $(SETTINGS) $(SDC_FUNC) \
                              $(BUILD)/eco_$(1)/synth/opm.v $(ECO_START_$(1)) FORCE
	$$(stamp)

$(BUILD)/eco_$(1)/opm.odb: $(BUILD)/eco_$(1)/inputs.sha
	OPM_ECO_START=$(ECO_START_$(1)) $$(LAYOUT) flow/eco_$(1).tcl > $$(@D)/eco_$(1).log 2>&1 \
	  || (tail -20 $$(@D)/eco_$(1).log; exit 1)
	grep '^eco:' $$(@D)/eco_$(1).log

$(BUILD)/eco_$(1)/opm.gds: $(BUILD)/eco_$(1)/opm.odb flow/gds.py
	klayout -zz -rd def_file=$$(@D)/opm.def -rd out=$$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py \
	  > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; exit 1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout_rule,$(revision))))

eco-a:   $(BUILD)/eco_a/opm.odb
eco-b:   $(BUILD)/eco_b/opm.odb
eco-gds: $(BUILD)/eco_a/opm.gds $(BUILD)/eco_b/opm.gds

# ------------------------------------------------------------------------------
# Equivalence of each final netlist with its synthesized netlist
# ------------------------------------------------------------------------------
eco-equivalence: $(BUILD)/eco_a/opm.odb $(BUILD)/eco_b/opm.odb
	@for revision in $(ECO_REVISIONS); do \
	  tclsh $(EQUIV_SYNTH_JOB) $(TOP) $(BUILD)/eco_$$revision $(THREADS) $(BUILD)/eco_$$revision/opm.v \
	    $(BUILD)/eco_$$revision/synth/opm.v || exit 1; done

# The ready flop of ECO A's netlist takes its own output, and the check must
# find the difference.
ECO_EQUIV_CASE = tests/cases/eco_ready_held.txt

eco-equivalence-bad: $(BUILD)/eco_a/opm.odb
	@mkdir -p $(BUILD)/eco_a/bad
	tclsh scripts/break_netlist.tcl $(BUILD)/eco_a/opm.v $(ECO_EQUIV_CASE) $(BUILD)/eco_a/bad/opm.v
	@if tclsh $(EQUIV_SYNTH_JOB) $(TOP) $(BUILD)/eco_a/bad $(THREADS) $(BUILD)/eco_a/bad/opm.v \
	    $(BUILD)/eco_a/synth/opm.v > $(BUILD)/eco_a/bad/equivalence.log 2>&1; then \
	  echo "the ECO equivalence passed a ready flop that holds its state"; exit 1; fi
	@grep 'differs from its synthesis' $(BUILD)/eco_a/bad/equivalence.log
	@echo "the ECO equivalence failed on the held ready flop, as it must"

# ------------------------------------------------------------------------------
# Sign-off of both revisions
# ------------------------------------------------------------------------------
# ECO A alone is held to its frozen figures and its equivalence. The revision
# with both ECOs gets every check, and the own checks run beside it on the
# revision's final layout, its netlist and its patched RTL. The ready path is
# timed on the placed cells of each ECO.
ECO_FINAL_CHECKS = FINAL_STAGE=eco FINAL_DEF=$(BUILD)/eco_b/opm.def \
                   SCAN_NETLIST=$(BUILD)/eco_b/opm.v XPROP_NETLIST=$(BUILD)/eco_b/opm.v \
                   RTL_FILES="$(addprefix $(ECO_SRC)/src_b/,$(RTL_FILES))" \
                   CLOCK_DEF=$(BUILD)/eco_b/opm.def CLOCK_SPEF=$(BUILD)/eco_b/opm.spef \
                   CHECKS=$(BUILD)/eco_b/checks
ECO_CHECKS       = check-floorplan-final check-scan check-xprop check-handshake-reset check-clocks check-slew

eco-signoff: $(ECO_SRC)/design_a.json $(ECO_SRC)/design_b.json $(BUILD)/eco_a/opm.gds $(BUILD)/eco_b/opm.gds
	@mkdir -p $(BUILD)/eco_b/checks; status=0; \
	signoff run signoff/opm_eco_a.toml -D build=$(BUILD) --only frozen,equiv || status=1; \
	( own=0; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_FINAL_CHECKS) || own=1; done; \
	  for revision in a b; do \
	    $(MAKE) --no-print-directory check-ready READY_DB=$(BUILD)/eco_$$revision/opm.odb READY_NO_PATH=load_unload || own=1; done; \
	  exit $$own ) > $(BUILD)/eco_b/checks/own.log 2>&1 & checks=$$!; \
	signoff run signoff/opm_eco.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; cat $(BUILD)/eco_b/checks/own.log; \
	exit $$status
