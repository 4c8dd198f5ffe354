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
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 4.0]              # with the chains, in shift only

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

# Reserved and unused fields of the ports, bit by bit, from the
# interface's flit, memory and register layouts
[[allow]]
what   = "constant_output"
names  = [
  # opcode bits 3:2
  "mesh_fwd_out_flit[2]", "mesh_fwd_out_flit[3]",
  # world
  "mesh_fwd_out_flit[4]", "mesh_fwd_out_flit[5]", "mesh_fwd_out_flit[6]", "mesh_fwd_out_flit[7]",
  # txn_id
  "mesh_fwd_out_flit[18]", "mesh_fwd_out_flit[19]", "mesh_fwd_out_flit[20]", "mesh_fwd_out_flit[21]",
  "mesh_fwd_out_flit[22]", "mesh_fwd_out_flit[23]", "mesh_fwd_out_flit[24]", "mesh_fwd_out_flit[25]",
  "mesh_fwd_out_flit[26]", "mesh_fwd_out_flit[27]", "mesh_fwd_out_flit[28]", "mesh_fwd_out_flit[29]",
  # state
  "mesh_fwd_out_flit[30]", "mesh_fwd_out_flit[31]",
  # address bits 5:0
  "mesh_fwd_out_flit[32]", "mesh_fwd_out_flit[33]", "mesh_fwd_out_flit[34]", "mesh_fwd_out_flit[35]",
  "mesh_fwd_out_flit[36]", "mesh_fwd_out_flit[37]",
  # home_tag bits 11:6
  "mesh_fwd_out_flit[78]", "mesh_fwd_out_flit[79]", "mesh_fwd_out_flit[80]", "mesh_fwd_out_flit[81]",
  "mesh_fwd_out_flit[82]", "mesh_fwd_out_flit[83]",
  # reserved
  "mesh_fwd_out_flit[84]", "mesh_fwd_out_flit[85]", "mesh_fwd_out_flit[86]", "mesh_fwd_out_flit[87]",
  "mesh_fwd_out_flit[88]", "mesh_fwd_out_flit[89]", "mesh_fwd_out_flit[90]", "mesh_fwd_out_flit[91]",
  "mesh_fwd_out_flit[92]", "mesh_fwd_out_flit[93]", "mesh_fwd_out_flit[94]", "mesh_fwd_out_flit[95]",
  "mesh_fwd_out_flit[96]", "mesh_fwd_out_flit[97]", "mesh_fwd_out_flit[98]", "mesh_fwd_out_flit[99]",
  "mesh_fwd_out_flit[100]", "mesh_fwd_out_flit[101]", "mesh_fwd_out_flit[102]", "mesh_fwd_out_flit[103]",
  "mesh_fwd_out_flit[104]", "mesh_fwd_out_flit[105]", "mesh_fwd_out_flit[106]", "mesh_fwd_out_flit[107]",
  "mesh_fwd_out_flit[108]", "mesh_fwd_out_flit[109]", "mesh_fwd_out_flit[110]", "mesh_fwd_out_flit[111]",
  "mesh_fwd_out_flit[112]", "mesh_fwd_out_flit[113]", "mesh_fwd_out_flit[114]", "mesh_fwd_out_flit[115]",
  "mesh_fwd_out_flit[116]", "mesh_fwd_out_flit[117]", "mesh_fwd_out_flit[118]", "mesh_fwd_out_flit[119]",
  "mesh_fwd_out_flit[120]", "mesh_fwd_out_flit[121]", "mesh_fwd_out_flit[122]", "mesh_fwd_out_flit[123]",
  "mesh_fwd_out_flit[124]", "mesh_fwd_out_flit[125]", "mesh_fwd_out_flit[126]", "mesh_fwd_out_flit[127]"
]
reason = "zero on every forward: opcode bits 3:2 (opcodes 1 to 3), world, txn_id, state, address bits 5:0, home_tag bits 11:6 and reserved bits 127:84"

[[allow]]
what   = "constant_output"
names  = [
  # opcode bits 3:2
  "mesh_rsp_out_flit[2]", "mesh_rsp_out_flit[3]",
  # address bits 5:0
  "mesh_rsp_out_flit[32]", "mesh_rsp_out_flit[33]", "mesh_rsp_out_flit[34]", "mesh_rsp_out_flit[35]",
  "mesh_rsp_out_flit[36]", "mesh_rsp_out_flit[37]",
  # home_tag bits 11:6
  "mesh_rsp_out_flit[78]", "mesh_rsp_out_flit[79]", "mesh_rsp_out_flit[80]", "mesh_rsp_out_flit[81]",
  "mesh_rsp_out_flit[82]", "mesh_rsp_out_flit[83]",
  # reserved
  "mesh_rsp_out_flit[84]", "mesh_rsp_out_flit[85]", "mesh_rsp_out_flit[86]", "mesh_rsp_out_flit[87]",
  "mesh_rsp_out_flit[88]", "mesh_rsp_out_flit[89]", "mesh_rsp_out_flit[90]", "mesh_rsp_out_flit[91]",
  "mesh_rsp_out_flit[92]", "mesh_rsp_out_flit[93]", "mesh_rsp_out_flit[94]", "mesh_rsp_out_flit[95]",
  "mesh_rsp_out_flit[96]", "mesh_rsp_out_flit[97]", "mesh_rsp_out_flit[98]", "mesh_rsp_out_flit[99]",
  "mesh_rsp_out_flit[100]", "mesh_rsp_out_flit[101]", "mesh_rsp_out_flit[102]", "mesh_rsp_out_flit[103]",
  "mesh_rsp_out_flit[104]", "mesh_rsp_out_flit[105]", "mesh_rsp_out_flit[106]", "mesh_rsp_out_flit[107]",
  "mesh_rsp_out_flit[108]", "mesh_rsp_out_flit[109]", "mesh_rsp_out_flit[110]", "mesh_rsp_out_flit[111]",
  "mesh_rsp_out_flit[112]", "mesh_rsp_out_flit[113]", "mesh_rsp_out_flit[114]", "mesh_rsp_out_flit[115]",
  "mesh_rsp_out_flit[116]", "mesh_rsp_out_flit[117]", "mesh_rsp_out_flit[118]", "mesh_rsp_out_flit[119]",
  "mesh_rsp_out_flit[120]", "mesh_rsp_out_flit[121]", "mesh_rsp_out_flit[122]", "mesh_rsp_out_flit[123]",
  "mesh_rsp_out_flit[124]", "mesh_rsp_out_flit[125]", "mesh_rsp_out_flit[126]", "mesh_rsp_out_flit[127]"
]
reason = "zero on every response: opcode bits 3:2 (Comp 1, Err 2), address bits 5:0, home_tag bits 11:6 and reserved bits 127:84"

[[allow]]
what   = "constant_output"
names  = [
  # opcode bit 1
  "mc_req_data[1]",
  # tag bits 11:7
  "mc_req_data[14]", "mc_req_data[15]", "mc_req_data[16]", "mc_req_data[17]",
  "mc_req_data[18]",
  # reserved
  "mc_req_data[69]", "mc_req_data[70]", "mc_req_data[71]", "mc_req_data[72]",
  "mc_req_data[73]", "mc_req_data[74]", "mc_req_data[75]", "mc_req_data[76]",
  "mc_req_data[77]", "mc_req_data[78]", "mc_req_data[79]", "mc_req_data[80]",
  "mc_req_data[81]", "mc_req_data[82]", "mc_req_data[83]", "mc_req_data[84]",
  "mc_req_data[85]", "mc_req_data[86]", "mc_req_data[87]", "mc_req_data[88]",
  "mc_req_data[89]", "mc_req_data[90]", "mc_req_data[91]", "mc_req_data[92]",
  "mc_req_data[93]", "mc_req_data[94]", "mc_req_data[95]"
]
reason = "zero on every memory request: opcode bit 1 (MemRead 0, MemWrite 1), tag bits 11:7 and reserved bits 95:69"

[[allow]]
what   = "unread_input"
names  = [
  # target
  "mesh_req_in_flit[13]", "mesh_req_in_flit[14]", "mesh_req_in_flit[15]", "mesh_req_in_flit[16]",
  "mesh_req_in_flit[17]",
  # state
  "mesh_req_in_flit[30]", "mesh_req_in_flit[31]",
  # address bits 5:0
  "mesh_req_in_flit[32]", "mesh_req_in_flit[33]", "mesh_req_in_flit[34]", "mesh_req_in_flit[35]",
  "mesh_req_in_flit[36]", "mesh_req_in_flit[37]",
  # home_tag
  "mesh_req_in_flit[72]", "mesh_req_in_flit[73]", "mesh_req_in_flit[74]", "mesh_req_in_flit[75]",
  "mesh_req_in_flit[76]", "mesh_req_in_flit[77]", "mesh_req_in_flit[78]", "mesh_req_in_flit[79]",
  "mesh_req_in_flit[80]", "mesh_req_in_flit[81]", "mesh_req_in_flit[82]", "mesh_req_in_flit[83]",
  # reserved
  "mesh_req_in_flit[84]", "mesh_req_in_flit[85]", "mesh_req_in_flit[86]", "mesh_req_in_flit[87]",
  "mesh_req_in_flit[88]", "mesh_req_in_flit[89]", "mesh_req_in_flit[90]", "mesh_req_in_flit[91]",
  "mesh_req_in_flit[92]", "mesh_req_in_flit[93]", "mesh_req_in_flit[94]", "mesh_req_in_flit[95]",
  "mesh_req_in_flit[96]", "mesh_req_in_flit[97]", "mesh_req_in_flit[98]", "mesh_req_in_flit[99]",
  "mesh_req_in_flit[100]", "mesh_req_in_flit[101]", "mesh_req_in_flit[102]", "mesh_req_in_flit[103]",
  "mesh_req_in_flit[104]", "mesh_req_in_flit[105]", "mesh_req_in_flit[106]", "mesh_req_in_flit[107]",
  "mesh_req_in_flit[108]", "mesh_req_in_flit[109]", "mesh_req_in_flit[110]", "mesh_req_in_flit[111]",
  "mesh_req_in_flit[112]", "mesh_req_in_flit[113]", "mesh_req_in_flit[114]", "mesh_req_in_flit[115]",
  "mesh_req_in_flit[116]", "mesh_req_in_flit[117]", "mesh_req_in_flit[118]", "mesh_req_in_flit[119]",
  "mesh_req_in_flit[120]", "mesh_req_in_flit[121]", "mesh_req_in_flit[122]", "mesh_req_in_flit[123]",
  "mesh_req_in_flit[124]", "mesh_req_in_flit[125]", "mesh_req_in_flit[126]", "mesh_req_in_flit[127]"
]
reason = "ignored on requests: target, state, address bits 5:0, home_tag and reserved bits 127:84"

[[allow]]
what   = "unread_input"
names  = [
  # world
  "mesh_rsp_in_flit[4]", "mesh_rsp_in_flit[5]", "mesh_rsp_in_flit[6]", "mesh_rsp_in_flit[7]",
  # source
  "mesh_rsp_in_flit[8]", "mesh_rsp_in_flit[9]", "mesh_rsp_in_flit[10]", "mesh_rsp_in_flit[11]",
  "mesh_rsp_in_flit[12]",
  # target
  "mesh_rsp_in_flit[13]", "mesh_rsp_in_flit[14]", "mesh_rsp_in_flit[15]", "mesh_rsp_in_flit[16]",
  "mesh_rsp_in_flit[17]",
  # txn_id
  "mesh_rsp_in_flit[18]", "mesh_rsp_in_flit[19]", "mesh_rsp_in_flit[20]", "mesh_rsp_in_flit[21]",
  "mesh_rsp_in_flit[22]", "mesh_rsp_in_flit[23]", "mesh_rsp_in_flit[24]", "mesh_rsp_in_flit[25]",
  "mesh_rsp_in_flit[26]", "mesh_rsp_in_flit[27]", "mesh_rsp_in_flit[28]", "mesh_rsp_in_flit[29]",
  # state bit 1
  "mesh_rsp_in_flit[31]",
  # address
  "mesh_rsp_in_flit[32]", "mesh_rsp_in_flit[33]", "mesh_rsp_in_flit[34]", "mesh_rsp_in_flit[35]",
  "mesh_rsp_in_flit[36]", "mesh_rsp_in_flit[37]", "mesh_rsp_in_flit[38]", "mesh_rsp_in_flit[39]",
  "mesh_rsp_in_flit[40]", "mesh_rsp_in_flit[41]", "mesh_rsp_in_flit[42]", "mesh_rsp_in_flit[43]",
  "mesh_rsp_in_flit[44]", "mesh_rsp_in_flit[45]", "mesh_rsp_in_flit[46]", "mesh_rsp_in_flit[47]",
  "mesh_rsp_in_flit[48]", "mesh_rsp_in_flit[49]", "mesh_rsp_in_flit[50]", "mesh_rsp_in_flit[51]",
  "mesh_rsp_in_flit[52]", "mesh_rsp_in_flit[53]", "mesh_rsp_in_flit[54]", "mesh_rsp_in_flit[55]",
  "mesh_rsp_in_flit[56]", "mesh_rsp_in_flit[57]", "mesh_rsp_in_flit[58]", "mesh_rsp_in_flit[59]",
  "mesh_rsp_in_flit[60]", "mesh_rsp_in_flit[61]", "mesh_rsp_in_flit[62]", "mesh_rsp_in_flit[63]",
  "mesh_rsp_in_flit[64]", "mesh_rsp_in_flit[65]", "mesh_rsp_in_flit[66]", "mesh_rsp_in_flit[67]",
  "mesh_rsp_in_flit[68]", "mesh_rsp_in_flit[69]", "mesh_rsp_in_flit[70]", "mesh_rsp_in_flit[71]",
  # home_tag bits 11:6
  "mesh_rsp_in_flit[78]", "mesh_rsp_in_flit[79]", "mesh_rsp_in_flit[80]", "mesh_rsp_in_flit[81]",
  "mesh_rsp_in_flit[82]", "mesh_rsp_in_flit[83]",
  # reserved
  "mesh_rsp_in_flit[84]", "mesh_rsp_in_flit[85]", "mesh_rsp_in_flit[86]", "mesh_rsp_in_flit[87]",
  "mesh_rsp_in_flit[88]", "mesh_rsp_in_flit[89]", "mesh_rsp_in_flit[90]", "mesh_rsp_in_flit[91]",
  "mesh_rsp_in_flit[92]", "mesh_rsp_in_flit[93]", "mesh_rsp_in_flit[94]", "mesh_rsp_in_flit[95]",
  "mesh_rsp_in_flit[96]", "mesh_rsp_in_flit[97]", "mesh_rsp_in_flit[98]", "mesh_rsp_in_flit[99]",
  "mesh_rsp_in_flit[100]", "mesh_rsp_in_flit[101]", "mesh_rsp_in_flit[102]", "mesh_rsp_in_flit[103]",
  "mesh_rsp_in_flit[104]", "mesh_rsp_in_flit[105]", "mesh_rsp_in_flit[106]", "mesh_rsp_in_flit[107]",
  "mesh_rsp_in_flit[108]", "mesh_rsp_in_flit[109]", "mesh_rsp_in_flit[110]", "mesh_rsp_in_flit[111]",
  "mesh_rsp_in_flit[112]", "mesh_rsp_in_flit[113]", "mesh_rsp_in_flit[114]", "mesh_rsp_in_flit[115]",
  "mesh_rsp_in_flit[116]", "mesh_rsp_in_flit[117]", "mesh_rsp_in_flit[118]", "mesh_rsp_in_flit[119]",
  "mesh_rsp_in_flit[120]", "mesh_rsp_in_flit[121]", "mesh_rsp_in_flit[122]", "mesh_rsp_in_flit[123]",
  "mesh_rsp_in_flit[124]", "mesh_rsp_in_flit[125]", "mesh_rsp_in_flit[126]", "mesh_rsp_in_flit[127]"
]
reason = "ignored on responses, which need only the opcode, the dirty flag and home_tag bits 5:0: world, source, target, txn_id, state bit 1, address, home_tag bits 11:6 and reserved bits 127:84"

[[allow]]
what   = "unread_input"
names  = [
  # tag bits 11:7
  "mc_cpl_data[7]", "mc_cpl_data[8]", "mc_cpl_data[9]", "mc_cpl_data[10]",
  "mc_cpl_data[11]",
  # ignored
  "mc_cpl_data[12]", "mc_cpl_data[13]", "mc_cpl_data[14]", "mc_cpl_data[15]",
  "mc_cpl_data[16]", "mc_cpl_data[17]", "mc_cpl_data[18]", "mc_cpl_data[19]",
  "mc_cpl_data[20]", "mc_cpl_data[21]", "mc_cpl_data[22]", "mc_cpl_data[23]",
  "mc_cpl_data[24]", "mc_cpl_data[25]", "mc_cpl_data[26]", "mc_cpl_data[27]",
  "mc_cpl_data[28]", "mc_cpl_data[29]", "mc_cpl_data[30]", "mc_cpl_data[31]"
]
reason = "completion bits 11:7, the tag's zero bits, and bits 31:12, which the interface ignores"

[[allow]]
what   = "unread_input"
names  = [
  # byte offset
  "reg_addr[0]", "reg_addr[1]"
]
reason = "register address bits 1:0, since every access is a whole 32-bit word"
