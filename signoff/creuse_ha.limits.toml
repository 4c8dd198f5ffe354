# ------------------------------------------------------------------
# creuse_ha.limits.toml: top-level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                   # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 1.7               # top share of 2.4% at peak (3% at 1.25x peak)

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5  # spill SRAM accessed every cycle

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 1.1765         # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0           # scan shift 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "reg_clk"
period_ns      = 10.0           # register port 100 MHz, asynchronous
uncertainty_ns = [0.008, 0.035]

# Port budgets
[[timing.port]]
name      = "mesh_*"            # adjacent router
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "mc_*"              # memory controller across the tile
modes     = ["func", "bist"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_err"]
input_ns  = [0.0, 5.0]          # half the register clock period
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Performance
[[goal]]
figure = "bench_requests_per_cycle"   # saturation workload, 95-cycle memory round trip
min    = 0.99

[[goal]]
figure = "bench_latency_cycles"       # mesh port to forward or memory request, no contention
max    = 12
