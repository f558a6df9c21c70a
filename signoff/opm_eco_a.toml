# ==============================================================================
# opm_eco_a.toml : sign-off configuration of opm, revision with ECO A
# ==============================================================================

include = "signoff/opm.limits.toml"
design  = "$build/eco/design_a.json"

# The clock audit of the functional mode at SS took 55 minutes of its default
# 60 in run signoff_7b7c662 and ran out in the ECO revision's run beside other
# jobs, so every time-out is doubled.
patience = 2

# The build folder of the layout, which -D build=FOLDER moves
[vars]
build = "build/opm"

[files]
synth = "$build/eco_a/synth/opm.v"
def   = "$build/eco_a/opm.def"
gds   = "$build/eco_a/opm.gds"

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
from   = ["u_reg_port.held_start", "u_reg_port.held_clear", "u_reg_port.held_size"]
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
reason = "CONFIG and COMMAND use write data bits 1:0, and the register map ignores the other bits of every write"

# ------------------------------------------------------------------------------
# ECO A against the base layout
# ------------------------------------------------------------------------------
# Macros, pins, the outline, the clock tree and the M8 and M9 grid stay as in
# the base. The four flops of the wait count join the ready flop's ECO leaf,
# and the gates and repair buffers of the old ready, hold mask and request
# ready inputs go.
[frozen]
start  = "$build/finish/opm.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # wait count flops on clk_eco_leaf_0
  "u_hazard.wait_count_q*",
  # gates and buffers of the old ready, hold mask and request ready inputs
  "_45407_", "_52548_", "_52549_", "_56747_", "_56748_", "_56749_", "_61894_",
  "_61895_", "_61896_", "_65410_", "_65412_", "_65413_", "_65460_", "_65508_",
  "_65509_", "_66833_", "_66844_", "_66845_", "_66846_", "_66847_", "_66848_",
  "_66849_", "_66850_", "_66851_", "_66852_", "_66853_", "_66854_", "_66867_",
  "_66868_", "_66869_", "hold20335", "rebuffer1205", "rebuffer4688",
  "rebuffer5218", "rebuffer5219", "rebuffer6515", "rebuffer8342",
  "rebuffer8512",
  # resized by repair and legalized beside their place, and a crossbar
  # register that legalization moved to make room
  "_54572_", "_65411_", "_65461_", "rebuffer4307",
  "u_read_xbar.g_lane[9].data_q[42]*"
]
reason = "ECO A adds the wait count flops on an ECO leaf of the clock tree, removes the gates and buffers that fed only the old ready, hold mask and request ready inputs, and moves the cells that repair resized and one register that legalization moved beside them"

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
