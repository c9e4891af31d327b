# ==============================================================================
# ixu_eco1.toml
# Sign-off configuration of the release 1.1 ECO
# ==============================================================================

include  = "signoff/ixu.limits.toml"
name     = "ixu-eco1"
design   = "eco/design.json"
patience = 2

# cfg_clk is divided from core_clk outside the block and rises with every
# second core_clk edge, so the two keep a fixed phase and are timed together.
related_clocks = [["cfg_clk", "core_clk"]]

# The reference for equivalence is the patched RTL's synthesis.
[files]
synth = "build/ixu_eco1/synth/ixu.v"
def   = "build/ixu_eco1/final.def"
gds   = "build/ixu_eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen 1.0 layout
# ------------------------------------------------------------------------------

# Fillers that give way to the hash gates have no signal pins, so the
# placement item does not compare them and they take no exception.
[frozen]
start  = "build/ixu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the cache set by an ECO on the routed 1.0 block"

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
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, as the register map states"

[[allow]]
what   = "unread_input"
names  = ["axi_wstrb",
          "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]",
          "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
          "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "writes are whole words, CTRL holds bits 4:0 and a counter clears on any write"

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

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Bounds derived from the change before the run: at most three cells and
# three new nets for each of the 24 hashed bits, the three register nets of
# each bit, and the 34 repeater-tree nets that give up a moved load.
[[goal]]
figure = "cells_added"
max    = 72

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 178

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make eco-views builds them from the ECO's layout, make eco-views-commit
# copies them.
[[rebuilt]]
committed = "views/eco1/ixu.lef"
built     = "build/ixu_eco1/views/ixu.lef"

[[rebuilt]]
committed = "views/eco1/ixu_*.lib"
built     = "build/ixu_eco1/views/ixu_*.lib"
