# ==============================================================================
# ixu_1200.limits.toml
# Sign-off limits of the ixu block at the 1.20 GHz speed grade
# ==============================================================================

# The same block, function and outline as release 1.1, closed at 833 ps.

kind  = "block"
kit   = "asap7"
cells = 168000                     # ceiling, twice the planned 84,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"            # M8 and M9 carry the top level's grid

# Full-rate SRAM power of 3.5 and 2.0 mW at 1.11 GHz, scaled by 900/833
[power]
macro_mw = { fakeram_256x64 = 3.79, fakeram7_256x32 = 2.17 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"         # core_clk divided by two
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Ports: the external delays of release 1.0, unchanged in picoseconds
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["trv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["fil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["axi_*", "cfg_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Throughput and latency, cycle for cycle those of release 1.1
# ------------------------------------------------------------------------------

[[goal]]
figure = "entry_throughput"        # one entry every 6/LANES cycles
value  = "bench_full_entries * 6 / (bench_lanes * bench_full_cycles)"
min    = 1.0

[[goal]]
figure = "link_throughput"         # an exit in every cycle that no entry takes
value  = "(bench_full_entries + bench_full_exits) / bench_full_cycles"
min    = 1.0

[[goal]]
figure = "bench_entry_latency"
max    = 18

[[goal]]
figure = "bench_restore_latency"
max    = 5

# ------------------------------------------------------------------------------
# Outline: the slot of release 1.0
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"            # die 220.86 x 147.42 um
min    = 32559.0
max    = 32559.4
