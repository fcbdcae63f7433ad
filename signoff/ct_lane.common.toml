# ct_lane sign-off settings of every release

# Functional operation at 850 MHz, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/ct_lane.sdc"]

# Scan shift, both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/ct_lane.sdc"]

# The session cache SRAM runs on the project's model, because the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low until then"

# Links to the top, registered at both ends; the top's flop, route and skew take these, the lane's own path the rest
[[timing.port]]
name = ["dsp*", "vrd_*", "miss_*", "install_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.700]

# Ring hops between neighbouring nodes, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in scan shift at 100 MHz, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port in every mode, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Raw resets enter a two-flop reset synchronizer for each clock that uses them
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous inputs, synchronized inside the lane"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane number strap, tied to a constant for each lane at the top"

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

# The descriptor's window field (bits 183:168) is carried for the policy block and read by no rule
[[allow]]
what = "unread_input"
names = ["dsp0_data[168]", "dsp0_data[169]", "dsp0_data[170]", "dsp0_data[171]", "dsp0_data[172]", "dsp0_data[173]", "dsp0_data[174]", "dsp0_data[175]", "dsp0_data[176]", "dsp0_data[177]", "dsp0_data[178]", "dsp0_data[179]", "dsp0_data[180]", "dsp0_data[181]", "dsp0_data[182]", "dsp0_data[183]", "dsp1_data[168]", "dsp1_data[169]", "dsp1_data[170]", "dsp1_data[171]", "dsp1_data[172]", "dsp1_data[173]", "dsp1_data[174]", "dsp1_data[175]", "dsp1_data[176]", "dsp1_data[177]", "dsp1_data[178]", "dsp1_data[179]", "dsp1_data[180]", "dsp1_data[181]", "dsp1_data[182]", "dsp1_data[183]"]
reason = "the window field of both stream buses is not read by the tracker"
