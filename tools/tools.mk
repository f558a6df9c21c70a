# ==============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ==============================================================================

SYNTHESIZE      = gatesyn tools/synth.tcl
LAYOUT          = laypnr -exit
EQUIV_JOB       = tools/eqcheck.tcl
EQUIV_SYNTH_JOB = tools/eqcheck_synth.tcl
SIMULATE_4STATE = poppy sim --threads 3 --build-threads 3

VERSION_SYNTHESIS   = gatesyn --version
VERSION_LAYOUT      = laypnr -version
VERSION_EQUIVALENCE = eqcheck --version
VERSION_SIMULATION  = poppy --version

# ------------------------------------------------------------------------------
# Tools of the machine image
# ------------------------------------------------------------------------------
# No package registry serves these, so a missing one stops the run at once.
# The default goal is handed back so that this include sets none.
REQUIRED_TOOLS = signoff gatesyn laypnr eqcheck poppy openroad verilator yosys sby yosys-smtbmc python3 tclsh make \
                 sha256sum

including_goal := $(.DEFAULT_GOAL)

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(REQUIRED_TOOLS)"

.DEFAULT_GOAL := $(including_goal)
