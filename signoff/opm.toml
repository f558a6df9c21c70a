# ==============================================================================
# opm.toml : sign-off configuration of opm, base revision
# ==============================================================================

include = "signoff/opm.limits.toml"
design  = "design.json"

# The clock audit of the functional mode at SS took 55 minutes of its default
# 60 in run signoff_7b7c662 and ran out in the ECO revision's run beside other
# jobs, so every time-out is doubled.
patience = 2

# The build folder of the layout, which -D build=FOLDER moves
[vars]
build = "build/opm"

[files]
synth = "$build/synth/opm.v"
def   = "$build/finish/opm.def"
gds   = "$build/finish/opm.gds"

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
