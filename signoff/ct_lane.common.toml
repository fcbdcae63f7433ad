# ct_lane sign-off settings of both speed grades

# The session cache SRAM runs on the project's model, because the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low until then"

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

# The layout that both grades judge
[files]
synth = "build/ct_lane/synth.v"
def = "build/ct_lane/final.def"
gds = "build/ct_lane/final.gds"

# Power with the workload's activity at the grade's core period, counted as in 1.0 (2.1 at 850 MHz: 17.13 mW)
[[goal]]
figure = "power_mw"
max = 19.5

# Lane faults from the design review, each planted in the RTL and caught by a testbench run
[[fault]]
name = "inflight_compare"
patch = "tests/faults/inflight_compare.patch"
fails = "bench:run/test=session"

[[fault]]
name = "install_interlock"
patch = "tests/faults/install_interlock.patch"
fails = "bench:run/test=install"

[[fault]]
name = "duplicate_install"
patch = "tests/faults/duplicate_install.patch"
fails = "bench:run/test=install"

# The reset rule of release 1.1 put back, caught by the testbench's reset cases
[[fault]]
name = "rst_in_window"
patch = "tests/faults/rst_in_window.patch"
fails = "bench:run/test=rules"

# The rule before the challenge verdict of release 2.1 put back, caught by the testbench's challenge cases
[[fault]]
name = "syn_drop"
patch = "tests/faults/syn_drop.patch"
fails = "bench:run/test=rules"

# An SLVT flop planted in the lane's netlist, caught by the excluded-cell count
[[fault]]
name = "excluded_cell"
build = "python3 tests/faults/plant_excluded_cell.py build/ct_lane/synth.v"
needs = ["build/ct_lane/synth.v", "build/perlis_ct/synth.v"]
command = "make check-cells"
says = "count_excluded: FAIL"

# Committed abstract and timing views, equal to those that make commit-views writes from the routed lane
[[rebuilt]]
committed = "views/ct_lane.lef"
built = "build/views/ct_lane.lef"

[[rebuilt]]
committed = "views/ct_lane_*.lib"
built = "build/views/ct_lane_*.lib"
