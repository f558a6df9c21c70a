# ==============================================================================
# opm.toml : sign-off configuration of opm, base revision
# ==============================================================================

include = "signoff/opm.limits.toml"
design  = "design.json"

[files]
synth = "build/opm/synth/opm.v"
def   = "build/opm/finish/opm.def"
gds   = "build/opm/finish/opm.gds"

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
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizers take their scan inputs, so the resets reach no flop"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset enters the reset synchronizers of both clock domains"
