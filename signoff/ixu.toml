# ==============================================================================
# ixu.toml
# Sign-off configuration of the ixu block
# ==============================================================================

include = "signoff/ixu.limits.toml"
design  = "design.json"

[files]
synth = "build/ixu/synth/ixu.v"
def   = "build/ixu/final.def"
gds   = "build/ixu/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ixu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ixu_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's models OR a write into the old word, so a rewritten slot
# reads wrong. These replace the word and read before write.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
