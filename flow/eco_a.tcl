# ==============================================================================
# eco_a.tcl : ECO A, ready drop for a waiting load/unload request
# ==============================================================================

# The ready flop takes the wait count, and the hold mask and the request ready
# follow the unloads. ECO A starts from the base's final database, and the
# global route estimate overstates the unchanged hold mask paths by about
# 100 ps, so they keep their extracted parasitics.
set stage eco_a
source flow/eco_stage.tcl
