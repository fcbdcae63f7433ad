# perlis_ct sign-off configuration
include = "signoff/perlis_ct.limits.toml"
design = "designs/perlis_ct.json"

[files]
synth = "build/perlis_ct/synth.v"
def = "build/perlis_ct/final.def"
gds = "build/perlis_ct/final.gds"

# Functional operation at 850 MHz, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/perlis_ct.sdc"]

# Scan shift, both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/perlis_ct.sdc"]

# The session cache SRAM runs on the project's model, because the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened lane, placed as u_lane0 to u_lane7
[[macro]]
name = "ct_lane"
lef = "build/ct_lane/views/ct_lane.lef"
gds = "build/ct_lane/final.gds"
lib = { slow = "build/ct_lane/views/ct_lane_SS.lib", typical = "build/ct_lane/views/ct_lane_TT.lib", fast = "build/ct_lane/views/ct_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low until then"

# Raw resets enter a two-flop reset synchronizer for each clock that uses them, here and in each lane
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous inputs, synchronized at each level"

# Ring handshake: the request goes to clk and the acknowledge to ring_clk through ct_sync
[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node.request*", "*u_ring_node.acknowledge_core*"]
modes = ["func"]
reason = "four-phase request and acknowledge of the register ring node"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.held_*", "*u_ring_node.core_result_*"]
modes = ["func"]
reason = "the node holds the access and the result stable while the synchronized request or acknowledge that selects them is high"
