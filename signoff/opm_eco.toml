# ==============================================================================
# opm_eco.toml : sign-off configuration of opm, revision with ECO A and ECO B
# ==============================================================================

include = "signoff/opm.limits.toml"
design  = "$build/eco/design_b.json"

# The clock audit of the functional mode at SS took 55 minutes of its default
# 60 in run signoff_7b7c662 and ran out in the ECO revision's run beside other
# jobs, so every time-out is doubled.
patience = 2

# The build folder of the layout, which -D build=FOLDER moves
[vars]
build = "build/opm"

[files]
synth = "$build/eco_b/synth/opm.v"
def   = "$build/eco_b/opm.def"
gds   = "$build/eco_b/opm.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/opm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/opm_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset enters the reset synchronizers of both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.command_request", "u_reg_port.status_ack", "u_cmd_sync.command_ack", "u_cmd_sync.status_request"]
reason = "request and acknowledge of the command and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_start", "u_reg_port.held_clear", "u_reg_port.held_clear_hazard", "u_reg_port.held_size"]
reason = "the command is held stable while its request is up, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_sync.status_hold_q", "u_cmd_sync.hazard_flag_q"]
reason = "the status word is held while its request is up, and the register side loads it on the synchronized request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata"]
reason = "CONFIG uses write data bits 1:0 and COMMAND bits 2:0, and the register map ignores the other bits of every write"

# ------------------------------------------------------------------------------
# ECO B against the layout with ECO A
# ------------------------------------------------------------------------------
# Macros, pins, the outline, the clock tree and the M8 and M9 grid stay as in
# the layout with ECO A. The three flops of the hazard clear command join the
# ECO leaves of their clocks. The hazard flag and hazard-hold flops take the
# names that synthesis gives them for their new enable and reset, and the row
# hit flop goes with the gates that fed only it and the old inputs.
[frozen]
start  = "$build/eco_a/opm.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # hazard clear command flops on clk_eco_leaf_5 and clk_eco_leaf_6
  "u_reg_port.data_q[2]*", "u_reg_port.held_clear_hazard*",
  "u_cmd_sync.command_clear_hazard*",
  # renamed after their new enable and reset
  "u_cmd_sync.hazard_flag_q*", "u_hazard.hazard_hold_q*",
  # row hit flop, and the gates and buffers that fed only it and the old inputs
  "u_hazard.row_hit_q*",
  "_43201_", "_44206_", "_44208_", "_44209_", "_44210_", "_44211_", "_44212_",
  "_44213_", "_52876_", "_52877_", "_57970_", "_62025_", "_62026_", "_62027_",
  "_62028_", "rebuffer2129", "rebuffer8819"
]
reason = "ECO B adds the hazard clear command flops on ECO leaves, renames the hazard flag and hazard-hold flops after their new enable and reset, removes the row hit flop with the gates that fed only it and the old inputs"

# Each ECO adds or resizes at most 250 cells and moves at most 735 cells, under
# 1% of the 73,532 placed cells of the base, macros, fill and taps aside.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_resized"
max = 250

[[goal]]
figure = "cells_moved"
max = 735
