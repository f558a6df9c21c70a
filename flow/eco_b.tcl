# ==============================================================================
# eco_b.tcl : ECO B, sticky hazard-hold flag in the status word
# ==============================================================================

# The hazard-hold flop becomes the sticky flag, and the status synchronizer
# carries it. The row hit flop and its cone go. ECO B starts from the database
# with ECO A.
set stage eco_b
source flow/eco_stage.tcl
