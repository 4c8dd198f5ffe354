# ------------------------------------------------------------------
# ha_slice.toml: sign-off of the home slice partition
# ------------------------------------------------------------------

include = "signoff/ha_slice.limits.toml"
design  = "designs/ha_slice.json"

# Power window: the saturation workload's full-load phase by default, and
# its idle phase with -D power_from=idle_start_ns -D power_to=idle_end_ns
[vars]
power_from = "full_start_ns"
power_to   = "full_end_ns"

[files]
synth = "build/synth/ha_slice/ha_slice.v"
def   = "build/ha_slice/final.def"
gds   = "build/ha_slice/final.gds"

# Directory ways
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
# Copy without power groups: the SRAM power comes from the limits alone
lib   = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# Spill store of the top, whose bench runs the slice where it stands
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
# Copy without power groups: the SRAM power comes from the limits alone
lib   = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

# Modes, all from one SDC that reads the mode's name
[[mode]]
name = "func"
sdc  = ["constraints/ha_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ha_slice.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ha_slice.sdc"]

# Port budgets: the top's flop and wire take 60% of the period
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Scan is added by the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Activity of the saturation workload, the peak for power and IR drop
[power]
workload = "test=workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Slice-level bench, driving the slice ports as the top does
[[extra_bench]]
top      = "ha_slice_tb"
files    = ["tb/slice_ref_model.sv", "tb/ha_slice_tb.sv"]
plusargs = ["+test=outcomes", "+test=victims", "+test=refusals", "+test=pools", "+test=holders",
            "+test=forwards", "+test=spacing", "+test=random +seed=2", "+test=random +seed=4", "+test=reset",
            "+test=bist"]
