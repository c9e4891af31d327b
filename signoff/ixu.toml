# ==============================================================================
# ixu.toml
# Sign-off configuration of the ixu block
# ==============================================================================

include = "signoff/ixu.limits.toml"
design  = "design.json"
patience = 2

# cfg_clk is divided from core_clk outside the block and rises with every
# second core_clk edge, so the two keep a fixed phase and are timed together.
related_clocks = [["cfg_clk", "core_clk"]]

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
# Hand-off views
# ------------------------------------------------------------------------------

# make views builds them from the final layout, make views-commit copies them.
[[rebuilt]]
committed = "views/ixu.lef"
built     = "build/ixu/views/ixu.lef"

[[rebuilt]]
committed = "views/ixu_*.lib"
built     = "build/ixu/views/ixu_*.lib"

# ------------------------------------------------------------------------------
# Faults of the design's own hazards
# ------------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/sram_write_merges.patch"
fails = "bench:run/test=reentry"

[[fault]]
patch = "tests/faults/exit_in_save_gap.patch"
fails = "bench:run/test=saturate"

[[fault]]
patch = "tests/faults/restore_slot_fixed.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/stale_fill_replayed.patch"
fails = "bench:run/test=invalidate"

[[fault]]
patch = "tests/faults/direction_offset_positive.patch"
fails = "bench:run/test=fpcorner"

[[fault]]
patch = "tests/faults/disabled_cache_filled.patch"
fails = "bench:run/test=invalidate"

[[fault]]
patch = "tests/faults/outstanding_kept_over_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/refetch_marked_stale.patch"
fails = "bench:run/test=fillrace"
