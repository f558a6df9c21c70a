# ==============================================================================
# clock_slew_tight.sdc : clock-path slew limit of 20 ps
# ==============================================================================
# Read after the functional constraints. No clock tree pin meets 20 ps.

set_max_transition -clock_path 20 [all_clocks]
