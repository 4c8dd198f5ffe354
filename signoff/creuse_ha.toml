# ------------------------------------------------------------------
# creuse_ha.toml: sign-off of the Creuse-HA top level
# ------------------------------------------------------------------

include = ["signoff/creuse_ha.limits.toml", "flow/creuse_ha/bumps.toml"]
design  = "designs/creuse_ha.json"

# Power window: the saturation workload's full-load phase by default, and
# its idle phase with -D power_from=idle_start_ns -D power_to=idle_end_ns
[vars]
power_from = "full_start_ns"
power_to   = "full_end_ns"

[files]
synth = "build/synth/creuse_ha/creuse_ha.v"
def   = "build/creuse_ha/final.def"
gds   = "build/creuse_ha/final.gds"

# Spill store
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
# Copy without power groups: the SRAM power comes from the limits alone
lib   = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

# Directory ways, inside each slice
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
# Copy without power groups: the SRAM power comes from the limits alone
lib   = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# Hardened home slice, tested where it stands by the top's bench
[[macro]]
name = "ha_slice"
lef  = "build/ha_slice/views/ha_slice.lef"
gds  = "build/ha_slice/final.gds"
lib  = { slow = "build/ha_slice/views/ha_slice_slow.lib", typical = "build/ha_slice/views/ha_slice_typ.lib", fast = "build/ha_slice/views/ha_slice_fast.lib" }

# Modes, all from one SDC that reads the mode's name
[[mode]]
name = "func"
sdc  = ["constraints/creuse_ha.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/creuse_ha.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/creuse_ha.sdc"]

# Port budgets beyond the locked ones, as the top's constraints set them
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 4.0]              # 40% of the shift period
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["bist_done", "bist_fail"]
modes     = ["func", "bist"]
output_ns = [0.0, 0.4706]           # 40% of the core period

[[timing.port]]
name      = ["bist_done", "bist_fail"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "mesh_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "mc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan is added by the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Register port handshake, reg_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level"]
reason = "request level into clk through a two-flop cdc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.done_level"]
reason = "done level back into reg_clk through a two-flop cdc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_word", "u_reg_port.held_wdata"]
reason = "held stable while the request level is high, read only after the synchronized level rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.result_rdata", "u_reg_port.result_err"]
reason = "held in core flops, captured in reg_clk only after the synchronized done level rises"

# BIST start pin, asynchronous to clk
[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "outside pin, through a two-flop cdc_sync"

# Resets through rst_sync in every mode
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through rst_sync in each domain"

# Activity of the saturation workload, the peak for power and IR drop
[power]
workload = "test=workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Reserved and unused fields of the ports
[[allow]]
what   = "constant_output"
names  = ["mesh_fwd_out_flit", "mesh_rsp_out_flit", "mc_req_data"]
reason = "reserved bits and fields that the interface drives at zero: flit bits 127:84, home_tag bits 11:6, address bits 5:0, forward world and txn_id, memory tag bits 11:7 and request bits 95:69"

[[allow]]
what   = "unread_input"
names  = ["mesh_req_in_flit", "mesh_rsp_in_flit", "mc_cpl_data", "reg_addr"]
reason = "fields that the interface ignores on input: reserved flit bits, the target, state and address bits 5:0 of requests, all but opcode, dirty flag and home_tag of responses, completion bits 31:7, and register address bits 1:0"
