# ==============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ==============================================================================

SYNTHESIZE      = gatesyn tools/synth.tcl
LAYOUT          = laypnr -exit
EQUIV_JOB       = tools/eqcheck.tcl
SIMULATE_4STATE = poppy sim --threads 3 --build-threads 3

VERSION_SYNTHESIS   = gatesyn --version
VERSION_LAYOUT      = laypnr -version
VERSION_EQUIVALENCE = eqcheck --version
