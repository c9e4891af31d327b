# ==============================================================================
# ixu.limits.toml
# Sign-off limits of the ixu block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 168000                     # ceiling, twice the planned 84,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"            # M8 and M9 carry the top level's grid

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeram7_256x32 = 2.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Ports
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
# Throughput and latency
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
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"            # die 220.86 x 147.42 um, 3:2 at 62% start
min    = 32559.0
max    = 32559.4
