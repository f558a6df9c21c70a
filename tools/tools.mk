# ==============================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ==============================================================================

SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -exit
REFERENCE    = gatesyn ref
EQUIVALENCE  = eqcheck --config
EQUIV_JOB    = tools/eqcheck.tcl
SIMULATE_4STATE = poppy sim

VERSION_SYNTHESIS   = gatesyn --version
VERSION_LAYOUT      = laypnr -version
VERSION_EQUIVALENCE = eqcheck --version
