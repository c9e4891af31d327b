# ==============================================================================
# ixu_1200_lp_eco1.toml
# Sign-off configuration of release 2.3, the reset response edit
# ==============================================================================

include  = "signoff/ixu_1200.limits.toml"
name     = "ixu_1200-lp-eco1"
design   = "eco3/design.json"
patience = 2

# cfg_clk is divided from core_clk outside the block and rises with every
# second core_clk edge, so the two keep a fixed phase and are timed together.
related_clocks = [["cfg_clk", "core_clk"]]

# Release 2.2's RTL with the patches in eco3/, synthesized at 833 ps, is the
# reference for equivalence.
[files]
synth = "build/ixu_1200_lp_eco1/synth/ixu.v"
def   = "build/ixu_1200_lp_eco1/final.def"
gds   = "build/ixu_1200_lp_eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen 2.2 layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/ixu_1200_lp/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M7", "V6"]
reason = "release 2.3 is a metal-only change of release 2.2 with its spare cells"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ixu_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ixu_1200_shift.sdc"]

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

# The spare gates, their enable flops and the spare flops are placed with
# the scan chains and drive no functional net. A closed spare gate leaves its
# flops holding a free start state, which the comparison cannot settle, so it
# compares them with their gates held open, as release 2.0's spare flops were
# compared on a free-running clock.
[[inserted]]
hold   = { scan_en = 0, "spare_gate*/ENA" = 1 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; spare cells and spare clock gates are added in the layout and drive no functional net"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ------------------------------------------------------------------------------
# Cache set streams of release 1.1
# ------------------------------------------------------------------------------

# The stride stream cycles four times through 16 instances that differ only
# in bits 23:8. With the hashed set only the first round misses.
[[goal]]
figure = "bench_stride_hits"
min    = 48

[[goal]]
figure = "bench_stride_misses"
max    = 16

# The same stream under the direct set (CACHE bit 0) puts all 16 instances
# in set 0x00, so every lookup misses, as in release 1.0.
[[goal]]
figure = "bench_direct_stride_hits"
max    = 0

[[goal]]
figure = "bench_direct_stride_misses"
min    = 64

# ------------------------------------------------------------------------------
# Targets of the edit
# ------------------------------------------------------------------------------

# Release 2.2's targets stand.
[[goal]]
figure = "clock_power_mw"
max    = 8.20

[[goal]]
figure = "power_mw"
max    = 152.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0127

[[goal]]
figure = "cell_area_um2"
max    = 13406

# Metal only: no cell of release 2.2 is added, removed, moved or resized. The
# edit changes the pins of 6 nets (the two next-state nets, the two gate
# outputs, the reset net and the cluster's tie-low net), and the router may
# move a neighbouring wire to make way for each: 2 x 6 nets rerouted at most.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 12

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Built from the 2.3 layout and committed under views/ixu_1200_lp_eco1.
[[rebuilt]]
committed = "views/ixu_1200_lp_eco1/ixu.lef"
built     = "build/ixu_1200_lp_eco1/views/ixu.lef"

[[rebuilt]]
committed = "views/ixu_1200_lp_eco1/ixu_*.lib"
built     = "build/ixu_1200_lp_eco1/views/ixu_*.lib"

# ------------------------------------------------------------------------------
# Faults of the design's own hazards
# ------------------------------------------------------------------------------

# Each is planted in 2.3's copies of the sources, which eco3/design.json
# names. patch changes to the copies' folder first, so the patch file is
# named from there.

# The response valids cleared one edge after the readies, as before the
# edit: a response waiting, or due to a transfer taken, in the first cycle
# of a cfg reset shows in its second.
[[fault]]
name  = "reset_valid_late"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco3/faults/reset_valid_late.patch"
fails = "bench:run/test=resets"

# A slip in each piece of the direct set: a use of the set without the mode,
# a use that switches one edge before or after the window of the change's
# invalidate, the cfg reset's invalidate, the reset value, the read-back and
# the fill write's source.
[[fault]]
name  = "mode_lost_lookup_address"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/mode_lost_lookup_address.patch"
fails = "bench:run/test=reentry"

[[fault]]
name  = "mode_switch_early"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/mode_switch_early.patch"
fails = "bench:run/test=fillrace"

[[fault]]
name  = "mode_switch_late"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/mode_switch_late.patch"
fails = "bench:run/test=fillrace"

# The edit's valid line lies beside this fault's first hunk, so it is
# planted again from eco3/faults at the new source.
[[fault]]
name  = "mode_reset_kept_valid"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco3/faults/mode_reset_kept_valid.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "mode_reset_one"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/mode_reset_one.patch"
fails = "bench:run/test=axi"

[[fault]]
name  = "mode_no_readback"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/mode_no_readback.patch"
fails = "bench:run/test=axi"

[[fault]]
name  = "fill_set_response"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/fill_set_response.patch"
fails = "bench:run/test=reentry"

# The valid bit's set with the mode two cycles late: a fill written three
# cycles after a change's invalidate sets the old mode's bit.
[[fault]]
name  = "fill_set_mode_late"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/fill_set_mode_late.patch"
fails = "bench:run/test=fillrace"

# The valid bit's set held while the pipeline is stalled: a fill written
# after a stall from the cycle after a change's invalidate sets the old
# mode's bit.
[[fault]]
name  = "fill_set_stall_hold"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/fill_set_stall_hold.patch"
fails = "bench:run/test=fillrace"

# A slip in each kind of register replica of release 2.0: one copy loaded
# with another stage's clock gate, or with another product's data.
[[fault]]
name  = "replica_sign_enable"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../speed/faults/replica_sign_enable.patch"
fails = "bench:run/test=latency"

[[fault]]
name  = "replica_select_data"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../speed/faults/replica_select_data.patch"
fails = "bench:run/test=latency"

[[fault]]
name  = "replica_offset_sign_enable"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../speed/faults/replica_offset_sign_enable.patch"
fails = "bench:run/test=latency"

# Release 1.1 faults. The fill write takes its set from the hit stage in
# 2.1, and the lookup address's line changed with the mode, so those three
# are planted again from eco2/faults at the new source.
[[fault]]
name  = "set_slip_lookup_address"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/set_slip_lookup_address.patch"
fails = "bench:run/test=latency"

[[fault]]
name  = "set_slip_stall_read"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco/faults/set_slip_stall_read.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "set_slip_fill_address"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/set_slip_fill_address.patch"
fails = "bench:run/test=fillrace"

[[fault]]
name  = "set_slip_lookup_valid"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco/faults/set_slip_lookup_valid.patch"
fails = "bench:run/test=saturate"

[[fault]]
name  = "set_slip_fill_valid"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../eco2/faults/set_slip_fill_valid.patch"
fails = "bench:run/test=invalidate"

# Release 1.0 faults. The macro models that the bench reads are the ones
# named under Macros, outside the copies, so the model fault is planted there.
[[fault]]
patch = "tests/faults/sram_write_merges.patch"
fails = "bench:run/test=reentry"

[[fault]]
name  = "exit_in_save_gap"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/exit_in_save_gap.patch"
fails = "bench:run/test=saturate"

[[fault]]
name  = "restore_slot_fixed"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/restore_slot_fixed.patch"
fails = "bench:run/test=latency"

[[fault]]
name  = "stale_fill_replayed"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/stale_fill_replayed.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name  = "direction_offset_positive"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/direction_offset_positive.patch"
fails = "bench:run/test=fpcorner"

[[fault]]
name  = "disabled_cache_filled"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/disabled_cache_filled.patch"
fails = "bench:run/test=invalidate"

[[fault]]
name  = "outstanding_kept_over_reset"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/outstanding_kept_over_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "refetch_marked_stale"
build = "patch -s -p1 -d build/ixu_1200_lp_eco1/src -i ../../../tests/faults/refetch_marked_stale.patch"
fails = "bench:run/test=fillrace"
