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

# The stride stream cycles four times through 16 instances that differ only
# in bits 23:8. With the hashed set only the first round misses.
[[goal]]
figure = "bench_stride_hits"
min    = 48

[[goal]]
figure = "bench_stride_misses"
max    = 16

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

# ------------------------------------------------------------------------------
# Faults of the design's own hazards
# ------------------------------------------------------------------------------

# Each is planted in the patched copies that make eco-sources writes. patch
# changes to the copies' folder first, so the patch file is named from there.

# The raw ID[7:0] at one use of the set
[[fault]]
name  = "set_slip_lookup_address"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../eco/faults/set_slip_lookup_address.patch"
fails = "bench:run/test=latency"

[[fault]]
name  = "set_slip_stall_read"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../eco/faults/set_slip_stall_read.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "set_slip_fill_address"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../eco/faults/set_slip_fill_address.patch"
fails = "bench:run/test=fillrace"

[[fault]]
name  = "set_slip_lookup_valid"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../eco/faults/set_slip_lookup_valid.patch"
fails = "bench:run/test=saturate"

[[fault]]
name  = "set_slip_fill_valid"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../eco/faults/set_slip_fill_valid.patch"
fails = "bench:run/test=invalidate"

# Release 1.0 faults. The macro models that the bench reads are the ones
# named under Macros, outside the copies, so the model fault is planted there.
[[fault]]
patch = "tests/faults/sram_write_merges.patch"
fails = "bench:run/test=reentry"

[[fault]]
name  = "exit_in_save_gap"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/exit_in_save_gap.patch"
fails = "bench:run/test=saturate"

[[fault]]
name  = "restore_slot_fixed"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/restore_slot_fixed.patch"
fails = "bench:run/test=latency"

[[fault]]
name  = "stale_fill_replayed"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/stale_fill_replayed.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name  = "direction_offset_positive"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/direction_offset_positive.patch"
fails = "bench:run/test=fpcorner"

[[fault]]
name  = "disabled_cache_filled"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/disabled_cache_filled.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name  = "outstanding_kept_over_reset"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/outstanding_kept_over_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "refetch_marked_stale"
build = "patch -s -p1 -d build/ixu_eco1/src -i ../../../tests/faults/refetch_marked_stale.patch"
fails = "bench:run/test=fillrace"
