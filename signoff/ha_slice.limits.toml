# ------------------------------------------------------------------
# ha_slice.limits.toml: home slice partition limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                   # twice the slice estimate of 24,000

[limits]
ir_drop_pct = 0.7               # slice share of 2.4% at peak (3% at 1.25x peak)

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0   # directory way accessed every cycle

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
