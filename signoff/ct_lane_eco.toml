# ct_lane ECO sign-off configuration
include = ["signoff/ct_lane.limits.toml", "signoff/ct_lane.common.toml"]
design = "designs/ct_lane_eco.json"

# The patched lane synthesized is the reference for equivalence; the layout is the ECO'd 1.1 lane
[files]
synth = "build/eco/ct_lane/synth.v"
def = "build/eco/ct_lane/final.def"
gds = "build/eco/ct_lane/final.gds"

# The routed lane that release 1.1 signed off, with only the reset rule's cells added
[frozen]
start = "build/ct_lane/11_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 changes the lane's reset rule by an ECO on the signed-off 1.1 layout"

# Power, as for release 1.1
[[goal]]
figure = "power_mw"
max = 19.5

# Size of the edit: new cells, repair buffers included, and no 1.1 cell moved
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# The release 1.1 reset rule put back into the patched RTL, caught by the testbench's reset cases
[[fault]]
name = "rst_in_window"
patch = "tests/faults/rst_in_window.patch"
fails = "bench:run/test=rules"

# Committed abstract and timing views of the ECO'd lane, equal to those that make commit-eco-views writes
[[rebuilt]]
committed = "views/eco/ct_lane.lef"
built = "build/eco/views/ct_lane.lef"

[[rebuilt]]
committed = "views/eco/ct_lane_*.lib"
built = "build/eco/views/ct_lane_*.lib"
