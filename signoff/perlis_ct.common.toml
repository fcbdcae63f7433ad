# perlis_ct sign-off settings of both speed grades

# The session cache SRAM runs on the project's model, because the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low until then"

# Raw resets enter a two-flop reset synchronizer for each clock that uses them, here and in each lane
# The raw resets also go to each lane, whose own two-flop synchronizers pass the lane's crossing check
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane brings rst_n and ring_rst_n through its own reset synchronizers, checked in the lane's own run"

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

# The layout to judge: final, or routed for the electrical ECO's reading of the top before it
[vars]
layout = "final"

[files]
synth = "build/perlis_ct/synth.v"
def = "build/perlis_ct/$layout.def"
gds = "build/perlis_ct/$layout.gds"

# Power with the workload's activity at the grade's core period, counted as in 1.0 (2.1 at 850 MHz: 145.68 mW)
[[goal]]
figure = "power_mw"
max = 170

# Dispatch order from the design review, planted in the RTL and caught by a testbench run
[[fault]]
name = "dispatch_order"
patch = "tests/faults/dispatch_order.patch"
fails = "bench:run/test=order"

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

# An SLVT flop planted in the top's netlist, caught by the excluded-cell count
[[fault]]
name = "excluded_cell"
build = "python3 tests/faults/plant_excluded_cell.py build/perlis_ct/synth.v"
needs = ["build/ct_lane/synth.v", "build/perlis_ct/synth.v"]
command = "make check-cells"
says = "count_excluded: FAIL"

# Committed abstract and timing views, equal to those that make commit-views writes from the routed top
[[rebuilt]]
committed = "views/perlis_ct.lef"
built = "build/views/perlis_ct.lef"

[[rebuilt]]
committed = "views/perlis_ct_*.lib"
built = "build/views/perlis_ct_*.lib"

# Bump feed points, from scripts/bump_sources.py (make bump-sources); not edited by hand
[power]
sources.VDD = [
  ["M9", 18.580, 18.040], ["M9", 18.580, 23.440], ["M9", 18.580, 28.840], ["M9", 23.980, 18.040],
  ["M9", 23.980, 23.440], ["M9", 23.980, 28.840], ["M9", 29.380, 18.040], ["M9", 29.380, 23.440],
  ["M9", 29.380, 28.840], ["M9", 18.580, 104.440], ["M9", 18.580, 109.840], ["M9", 18.580, 115.240],
  ["M9", 23.980, 104.440], ["M9", 23.980, 109.840], ["M9", 23.980, 115.240], ["M9", 29.380, 104.440],
  ["M9", 29.380, 109.840], ["M9", 29.380, 115.240], ["M9", 18.580, 190.840], ["M9", 18.580, 196.240],
  ["M9", 18.580, 201.640], ["M9", 23.980, 190.840], ["M9", 23.980, 196.240], ["M9", 23.980, 201.640],
  ["M9", 29.380, 190.840], ["M9", 29.380, 196.240], ["M9", 29.380, 201.640], ["M9", 61.780, 61.240],
  ["M9", 61.780, 66.640], ["M9", 61.780, 72.040], ["M9", 67.180, 61.240], ["M9", 67.180, 66.640],
  ["M9", 67.180, 72.040], ["M9", 72.580, 61.240], ["M9", 72.580, 66.640], ["M9", 72.580, 72.040],
  ["M9", 61.780, 147.640], ["M9", 61.780, 153.040], ["M9", 61.780, 158.440], ["M9", 67.180, 147.640],
  ["M9", 67.180, 153.040], ["M9", 67.180, 158.440], ["M9", 72.580, 147.640], ["M9", 72.580, 153.040],
  ["M9", 72.580, 158.440], ["M9", 61.780, 234.040], ["M9", 61.780, 239.440], ["M9", 61.780, 244.840],
  ["M9", 67.180, 234.040], ["M9", 67.180, 239.440], ["M9", 67.180, 244.840], ["M9", 72.580, 234.040],
  ["M9", 72.580, 239.440], ["M9", 72.580, 244.840], ["M9", 104.980, 18.040], ["M9", 104.980, 23.440],
  ["M9", 104.980, 28.840], ["M9", 110.380, 18.040], ["M9", 110.380, 23.440], ["M9", 110.380, 28.840],
  ["M9", 115.780, 18.040], ["M9", 115.780, 23.440], ["M9", 115.780, 28.840], ["M9", 104.980, 104.440],
  ["M9", 104.980, 109.840], ["M9", 104.980, 115.240], ["M9", 110.380, 104.440], ["M9", 110.380, 109.840],
  ["M9", 110.380, 115.240], ["M9", 115.780, 104.440], ["M9", 115.780, 109.840], ["M9", 115.780, 115.240],
  ["M9", 104.980, 190.840], ["M9", 104.980, 196.240], ["M9", 104.980, 201.640], ["M9", 110.380, 190.840],
  ["M9", 110.380, 196.240], ["M9", 110.380, 201.640], ["M9", 115.780, 190.840], ["M9", 115.780, 196.240],
  ["M9", 115.780, 201.640], ["M9", 148.180, 61.240], ["M9", 148.180, 66.640], ["M9", 148.180, 72.040],
  ["M9", 153.580, 61.240], ["M9", 153.580, 66.640], ["M9", 153.580, 72.040], ["M9", 158.980, 61.240],
  ["M9", 158.980, 66.640], ["M9", 158.980, 72.040], ["M9", 148.180, 147.640], ["M9", 148.180, 153.040],
  ["M9", 148.180, 158.440], ["M9", 153.580, 147.640], ["M9", 153.580, 153.040], ["M9", 153.580, 158.440],
  ["M9", 158.980, 147.640], ["M9", 158.980, 153.040], ["M9", 158.980, 158.440], ["M9", 148.180, 234.040],
  ["M9", 148.180, 239.440], ["M9", 148.180, 244.840], ["M9", 153.580, 234.040], ["M9", 153.580, 239.440],
  ["M9", 153.580, 244.840], ["M9", 158.980, 234.040], ["M9", 158.980, 239.440], ["M9", 158.980, 244.840],
  ["M9", 191.380, 18.040], ["M9", 191.380, 23.440], ["M9", 191.380, 28.840], ["M9", 196.780, 18.040],
  ["M9", 196.780, 23.440], ["M9", 196.780, 28.840], ["M9", 202.180, 18.040], ["M9", 202.180, 23.440],
  ["M9", 202.180, 28.840], ["M9", 191.380, 104.440], ["M9", 191.380, 109.840], ["M9", 191.380, 115.240],
  ["M9", 196.780, 104.440], ["M9", 196.780, 109.840], ["M9", 196.780, 115.240], ["M9", 202.180, 104.440],
  ["M9", 202.180, 109.840], ["M9", 202.180, 115.240], ["M9", 191.380, 190.840], ["M9", 191.380, 196.240],
  ["M9", 191.380, 201.640], ["M9", 196.780, 190.840], ["M9", 196.780, 196.240], ["M9", 196.780, 201.640],
  ["M9", 202.180, 190.840], ["M9", 202.180, 196.240], ["M9", 202.180, 201.640], ["M9", 234.580, 61.240],
  ["M9", 234.580, 66.640], ["M9", 234.580, 72.040], ["M9", 239.980, 61.240], ["M9", 239.980, 66.640],
  ["M9", 239.980, 72.040], ["M9", 245.380, 61.240], ["M9", 245.380, 66.640], ["M9", 245.380, 72.040],
  ["M9", 234.580, 147.640], ["M9", 234.580, 153.040], ["M9", 234.580, 158.440], ["M9", 239.980, 147.640],
  ["M9", 239.980, 153.040], ["M9", 239.980, 158.440], ["M9", 245.380, 147.640], ["M9", 245.380, 153.040],
  ["M9", 245.380, 158.440], ["M9", 234.580, 234.040], ["M9", 234.580, 239.440], ["M9", 234.580, 244.840],
  ["M9", 239.980, 234.040], ["M9", 239.980, 239.440], ["M9", 239.980, 244.840], ["M9", 245.380, 234.040],
  ["M9", 245.380, 239.440], ["M9", 245.380, 244.840], ["M9", 277.780, 18.040], ["M9", 277.780, 23.440],
  ["M9", 277.780, 28.840], ["M9", 283.180, 18.040], ["M9", 283.180, 23.440], ["M9", 283.180, 28.840],
  ["M9", 288.580, 18.040], ["M9", 288.580, 23.440], ["M9", 288.580, 28.840], ["M9", 277.780, 104.440],
  ["M9", 277.780, 109.840], ["M9", 277.780, 115.240], ["M9", 283.180, 104.440], ["M9", 283.180, 109.840],
  ["M9", 283.180, 115.240], ["M9", 288.580, 104.440], ["M9", 288.580, 109.840], ["M9", 288.580, 115.240],
  ["M9", 277.780, 190.840], ["M9", 277.780, 196.240], ["M9", 277.780, 201.640], ["M9", 283.180, 190.840],
  ["M9", 283.180, 196.240], ["M9", 283.180, 201.640], ["M9", 288.580, 190.840], ["M9", 288.580, 196.240],
  ["M9", 288.580, 201.640], ["M9", 320.980, 61.240], ["M9", 320.980, 66.640], ["M9", 320.980, 72.040],
  ["M9", 326.380, 61.240], ["M9", 326.380, 66.640], ["M9", 326.380, 72.040], ["M9", 331.780, 61.240],
  ["M9", 331.780, 66.640], ["M9", 331.780, 72.040], ["M9", 320.980, 147.640], ["M9", 320.980, 153.040],
  ["M9", 320.980, 158.440], ["M9", 326.380, 147.640], ["M9", 326.380, 153.040], ["M9", 326.380, 158.440],
  ["M9", 331.780, 147.640], ["M9", 331.780, 153.040], ["M9", 331.780, 158.440], ["M9", 320.980, 234.040],
  ["M9", 320.980, 239.440], ["M9", 320.980, 244.840], ["M9", 326.380, 234.040], ["M9", 326.380, 239.440],
  ["M9", 326.380, 244.840], ["M9", 331.780, 234.040], ["M9", 331.780, 239.440], ["M9", 331.780, 244.840],
  ["M9", 364.180, 18.040], ["M9", 364.180, 23.440], ["M9", 364.180, 28.840], ["M9", 369.580, 18.040],
  ["M9", 369.580, 23.440], ["M9", 369.580, 28.840], ["M9", 374.980, 18.040], ["M9", 374.980, 23.440],
  ["M9", 374.980, 28.840], ["M9", 364.180, 104.440], ["M9", 364.180, 109.840], ["M9", 364.180, 115.240],
  ["M9", 369.580, 104.440], ["M9", 369.580, 109.840], ["M9", 369.580, 115.240], ["M9", 374.980, 104.440],
  ["M9", 374.980, 109.840], ["M9", 374.980, 115.240], ["M9", 364.180, 190.840], ["M9", 364.180, 196.240],
  ["M9", 364.180, 201.640], ["M9", 369.580, 190.840], ["M9", 369.580, 196.240], ["M9", 369.580, 201.640],
  ["M9", 374.980, 190.840], ["M9", 374.980, 196.240], ["M9", 374.980, 201.640], ["M9", 407.380, 61.240],
  ["M9", 407.380, 66.640], ["M9", 407.380, 72.040], ["M9", 412.780, 61.240], ["M9", 412.780, 66.640],
  ["M9", 412.780, 72.040], ["M9", 418.180, 61.240], ["M9", 418.180, 66.640], ["M9", 418.180, 72.040],
  ["M9", 407.380, 147.640], ["M9", 407.380, 153.040], ["M9", 407.380, 158.440], ["M9", 412.780, 147.640],
  ["M9", 412.780, 153.040], ["M9", 412.780, 158.440], ["M9", 418.180, 147.640], ["M9", 418.180, 153.040],
  ["M9", 418.180, 158.440], ["M9", 407.380, 234.040], ["M9", 407.380, 239.440], ["M9", 407.380, 244.840],
  ["M9", 412.780, 234.040], ["M9", 412.780, 239.440], ["M9", 412.780, 244.840], ["M9", 418.180, 234.040],
  ["M9", 418.180, 239.440], ["M9", 418.180, 244.840], ["M9", 450.580, 18.040], ["M9", 450.580, 23.440],
  ["M9", 450.580, 28.840], ["M9", 455.980, 18.040], ["M9", 455.980, 23.440], ["M9", 455.980, 28.840],
  ["M9", 461.380, 18.040], ["M9", 461.380, 23.440], ["M9", 461.380, 28.840], ["M9", 450.580, 104.440],
  ["M9", 450.580, 109.840], ["M9", 450.580, 115.240], ["M9", 455.980, 104.440], ["M9", 455.980, 109.840],
  ["M9", 455.980, 115.240], ["M9", 461.380, 104.440], ["M9", 461.380, 109.840], ["M9", 461.380, 115.240],
  ["M9", 450.580, 190.840], ["M9", 450.580, 196.240], ["M9", 450.580, 201.640], ["M9", 455.980, 190.840],
  ["M9", 455.980, 196.240], ["M9", 455.980, 201.640], ["M9", 461.380, 190.840], ["M9", 461.380, 196.240],
  ["M9", 461.380, 201.640], ["M9", 493.780, 61.240], ["M9", 493.780, 66.640], ["M9", 493.780, 72.040],
  ["M9", 499.180, 61.240], ["M9", 499.180, 66.640], ["M9", 499.180, 72.040], ["M9", 504.580, 61.240],
  ["M9", 504.580, 66.640], ["M9", 504.580, 72.040], ["M9", 493.780, 147.640], ["M9", 493.780, 153.040],
  ["M9", 493.780, 158.440], ["M9", 499.180, 147.640], ["M9", 499.180, 153.040], ["M9", 499.180, 158.440],
  ["M9", 504.580, 147.640], ["M9", 504.580, 153.040], ["M9", 504.580, 158.440], ["M9", 493.780, 234.040],
  ["M9", 493.780, 239.440], ["M9", 493.780, 244.840], ["M9", 499.180, 234.040], ["M9", 499.180, 239.440],
  ["M9", 499.180, 244.840], ["M9", 504.580, 234.040], ["M9", 504.580, 239.440], ["M9", 504.580, 244.840]
]
sources.VSS = [
  ["M9", 15.980, 58.640], ["M9", 15.980, 64.040], ["M9", 15.980, 69.440], ["M9", 21.380, 58.640],
  ["M9", 21.380, 64.040], ["M9", 21.380, 69.440], ["M9", 26.780, 58.640], ["M9", 26.780, 64.040],
  ["M9", 26.780, 69.440], ["M9", 15.980, 145.040], ["M9", 15.980, 150.440], ["M9", 15.980, 155.840],
  ["M9", 21.380, 145.040], ["M9", 21.380, 150.440], ["M9", 21.380, 155.840], ["M9", 26.780, 145.040],
  ["M9", 26.780, 150.440], ["M9", 26.780, 155.840], ["M9", 15.980, 231.440], ["M9", 15.980, 236.840],
  ["M9", 15.980, 242.240], ["M9", 21.380, 231.440], ["M9", 21.380, 236.840], ["M9", 21.380, 242.240],
  ["M9", 26.780, 231.440], ["M9", 26.780, 236.840], ["M9", 26.780, 242.240], ["M9", 59.180, 15.440],
  ["M9", 59.180, 20.840], ["M9", 59.180, 26.240], ["M9", 64.580, 15.440], ["M9", 64.580, 20.840],
  ["M9", 64.580, 26.240], ["M9", 69.980, 15.440], ["M9", 69.980, 20.840], ["M9", 69.980, 26.240],
  ["M9", 59.180, 101.840], ["M9", 59.180, 107.240], ["M9", 59.180, 112.640], ["M9", 64.580, 101.840],
  ["M9", 64.580, 107.240], ["M9", 64.580, 112.640], ["M9", 69.980, 101.840], ["M9", 69.980, 107.240],
  ["M9", 69.980, 112.640], ["M9", 59.180, 188.240], ["M9", 59.180, 193.640], ["M9", 59.180, 199.040],
  ["M9", 64.580, 188.240], ["M9", 64.580, 193.640], ["M9", 64.580, 199.040], ["M9", 69.980, 188.240],
  ["M9", 69.980, 193.640], ["M9", 69.980, 199.040], ["M9", 102.380, 58.640], ["M9", 102.380, 64.040],
  ["M9", 102.380, 69.440], ["M9", 107.780, 58.640], ["M9", 107.780, 64.040], ["M9", 107.780, 69.440],
  ["M9", 113.180, 58.640], ["M9", 113.180, 64.040], ["M9", 113.180, 69.440], ["M9", 102.380, 145.040],
  ["M9", 102.380, 150.440], ["M9", 102.380, 155.840], ["M9", 107.780, 145.040], ["M9", 107.780, 150.440],
  ["M9", 107.780, 155.840], ["M9", 113.180, 145.040], ["M9", 113.180, 150.440], ["M9", 113.180, 155.840],
  ["M9", 102.380, 231.440], ["M9", 102.380, 236.840], ["M9", 102.380, 242.240], ["M9", 107.780, 231.440],
  ["M9", 107.780, 236.840], ["M9", 107.780, 242.240], ["M9", 113.180, 231.440], ["M9", 113.180, 236.840],
  ["M9", 113.180, 242.240], ["M9", 145.580, 15.440], ["M9", 145.580, 20.840], ["M9", 145.580, 26.240],
  ["M9", 150.980, 15.440], ["M9", 150.980, 20.840], ["M9", 150.980, 26.240], ["M9", 156.380, 15.440],
  ["M9", 156.380, 20.840], ["M9", 156.380, 26.240], ["M9", 145.580, 101.840], ["M9", 145.580, 107.240],
  ["M9", 145.580, 112.640], ["M9", 150.980, 101.840], ["M9", 150.980, 107.240], ["M9", 150.980, 112.640],
  ["M9", 156.380, 101.840], ["M9", 156.380, 107.240], ["M9", 156.380, 112.640], ["M9", 145.580, 188.240],
  ["M9", 145.580, 193.640], ["M9", 145.580, 199.040], ["M9", 150.980, 188.240], ["M9", 150.980, 193.640],
  ["M9", 150.980, 199.040], ["M9", 156.380, 188.240], ["M9", 156.380, 193.640], ["M9", 156.380, 199.040],
  ["M9", 188.780, 58.640], ["M9", 188.780, 64.040], ["M9", 188.780, 69.440], ["M9", 194.180, 58.640],
  ["M9", 194.180, 64.040], ["M9", 194.180, 69.440], ["M9", 199.580, 58.640], ["M9", 199.580, 64.040],
  ["M9", 199.580, 69.440], ["M9", 188.780, 145.040], ["M9", 188.780, 150.440], ["M9", 188.780, 155.840],
  ["M9", 194.180, 145.040], ["M9", 194.180, 150.440], ["M9", 194.180, 155.840], ["M9", 199.580, 145.040],
  ["M9", 199.580, 150.440], ["M9", 199.580, 155.840], ["M9", 188.780, 231.440], ["M9", 188.780, 236.840],
  ["M9", 188.780, 242.240], ["M9", 194.180, 231.440], ["M9", 194.180, 236.840], ["M9", 194.180, 242.240],
  ["M9", 199.580, 231.440], ["M9", 199.580, 236.840], ["M9", 199.580, 242.240], ["M9", 231.980, 15.440],
  ["M9", 231.980, 20.840], ["M9", 231.980, 26.240], ["M9", 237.380, 15.440], ["M9", 237.380, 20.840],
  ["M9", 237.380, 26.240], ["M9", 242.780, 15.440], ["M9", 242.780, 20.840], ["M9", 242.780, 26.240],
  ["M9", 231.980, 101.840], ["M9", 231.980, 107.240], ["M9", 231.980, 112.640], ["M9", 237.380, 101.840],
  ["M9", 237.380, 107.240], ["M9", 237.380, 112.640], ["M9", 242.780, 101.840], ["M9", 242.780, 107.240],
  ["M9", 242.780, 112.640], ["M9", 231.980, 188.240], ["M9", 231.980, 193.640], ["M9", 231.980, 199.040],
  ["M9", 237.380, 188.240], ["M9", 237.380, 193.640], ["M9", 237.380, 199.040], ["M9", 242.780, 188.240],
  ["M9", 242.780, 193.640], ["M9", 242.780, 199.040], ["M9", 275.180, 58.640], ["M9", 275.180, 64.040],
  ["M9", 275.180, 69.440], ["M9", 280.580, 58.640], ["M9", 280.580, 64.040], ["M9", 280.580, 69.440],
  ["M9", 285.980, 58.640], ["M9", 285.980, 64.040], ["M9", 285.980, 69.440], ["M9", 275.180, 145.040],
  ["M9", 275.180, 150.440], ["M9", 275.180, 155.840], ["M9", 280.580, 145.040], ["M9", 280.580, 150.440],
  ["M9", 280.580, 155.840], ["M9", 285.980, 145.040], ["M9", 285.980, 150.440], ["M9", 285.980, 155.840],
  ["M9", 275.180, 231.440], ["M9", 275.180, 236.840], ["M9", 275.180, 242.240], ["M9", 280.580, 231.440],
  ["M9", 280.580, 236.840], ["M9", 280.580, 242.240], ["M9", 285.980, 231.440], ["M9", 285.980, 236.840],
  ["M9", 285.980, 242.240], ["M9", 318.380, 15.440], ["M9", 318.380, 20.840], ["M9", 318.380, 26.240],
  ["M9", 323.780, 15.440], ["M9", 323.780, 20.840], ["M9", 323.780, 26.240], ["M9", 329.180, 15.440],
  ["M9", 329.180, 20.840], ["M9", 329.180, 26.240], ["M9", 318.380, 101.840], ["M9", 318.380, 107.240],
  ["M9", 318.380, 112.640], ["M9", 323.780, 101.840], ["M9", 323.780, 107.240], ["M9", 323.780, 112.640],
  ["M9", 329.180, 101.840], ["M9", 329.180, 107.240], ["M9", 329.180, 112.640], ["M9", 318.380, 188.240],
  ["M9", 318.380, 193.640], ["M9", 318.380, 199.040], ["M9", 323.780, 188.240], ["M9", 323.780, 193.640],
  ["M9", 323.780, 199.040], ["M9", 329.180, 188.240], ["M9", 329.180, 193.640], ["M9", 329.180, 199.040],
  ["M9", 361.580, 58.640], ["M9", 361.580, 64.040], ["M9", 361.580, 69.440], ["M9", 366.980, 58.640],
  ["M9", 366.980, 64.040], ["M9", 366.980, 69.440], ["M9", 372.380, 58.640], ["M9", 372.380, 64.040],
  ["M9", 372.380, 69.440], ["M9", 361.580, 145.040], ["M9", 361.580, 150.440], ["M9", 361.580, 155.840],
  ["M9", 366.980, 145.040], ["M9", 366.980, 150.440], ["M9", 366.980, 155.840], ["M9", 372.380, 145.040],
  ["M9", 372.380, 150.440], ["M9", 372.380, 155.840], ["M9", 361.580, 231.440], ["M9", 361.580, 236.840],
  ["M9", 361.580, 242.240], ["M9", 366.980, 231.440], ["M9", 366.980, 236.840], ["M9", 366.980, 242.240],
  ["M9", 372.380, 231.440], ["M9", 372.380, 236.840], ["M9", 372.380, 242.240], ["M9", 404.780, 15.440],
  ["M9", 404.780, 20.840], ["M9", 404.780, 26.240], ["M9", 410.180, 15.440], ["M9", 410.180, 20.840],
  ["M9", 410.180, 26.240], ["M9", 415.580, 15.440], ["M9", 415.580, 20.840], ["M9", 415.580, 26.240],
  ["M9", 404.780, 101.840], ["M9", 404.780, 107.240], ["M9", 404.780, 112.640], ["M9", 410.180, 101.840],
  ["M9", 410.180, 107.240], ["M9", 410.180, 112.640], ["M9", 415.580, 101.840], ["M9", 415.580, 107.240],
  ["M9", 415.580, 112.640], ["M9", 404.780, 188.240], ["M9", 404.780, 193.640], ["M9", 404.780, 199.040],
  ["M9", 410.180, 188.240], ["M9", 410.180, 193.640], ["M9", 410.180, 199.040], ["M9", 415.580, 188.240],
  ["M9", 415.580, 193.640], ["M9", 415.580, 199.040], ["M9", 447.980, 58.640], ["M9", 447.980, 64.040],
  ["M9", 447.980, 69.440], ["M9", 453.380, 58.640], ["M9", 453.380, 64.040], ["M9", 453.380, 69.440],
  ["M9", 458.780, 58.640], ["M9", 458.780, 64.040], ["M9", 458.780, 69.440], ["M9", 447.980, 145.040],
  ["M9", 447.980, 150.440], ["M9", 447.980, 155.840], ["M9", 453.380, 145.040], ["M9", 453.380, 150.440],
  ["M9", 453.380, 155.840], ["M9", 458.780, 145.040], ["M9", 458.780, 150.440], ["M9", 458.780, 155.840],
  ["M9", 447.980, 231.440], ["M9", 447.980, 236.840], ["M9", 447.980, 242.240], ["M9", 453.380, 231.440],
  ["M9", 453.380, 236.840], ["M9", 453.380, 242.240], ["M9", 458.780, 231.440], ["M9", 458.780, 236.840],
  ["M9", 458.780, 242.240], ["M9", 491.180, 15.440], ["M9", 491.180, 20.840], ["M9", 491.180, 26.240],
  ["M9", 496.580, 15.440], ["M9", 496.580, 20.840], ["M9", 496.580, 26.240], ["M9", 501.980, 15.440],
  ["M9", 501.980, 20.840], ["M9", 501.980, 26.240], ["M9", 491.180, 101.840], ["M9", 491.180, 107.240],
  ["M9", 491.180, 112.640], ["M9", 496.580, 101.840], ["M9", 496.580, 107.240], ["M9", 496.580, 112.640],
  ["M9", 501.980, 101.840], ["M9", 501.980, 107.240], ["M9", 501.980, 112.640], ["M9", 491.180, 188.240],
  ["M9", 491.180, 193.640], ["M9", 491.180, 199.040], ["M9", 496.580, 188.240], ["M9", 496.580, 193.640],
  ["M9", 496.580, 199.040], ["M9", 501.980, 188.240], ["M9", 501.980, 193.640], ["M9", 501.980, 199.040]
]
# End of the bump feed points
