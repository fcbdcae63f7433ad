# ct_lane ECO sign-off configuration
include = ["signoff/ct_lane.limits.toml", "signoff/ct_lane.common.toml"]
design = "designs/ct_lane_eco.json"

# The patched lane synthesized is the reference for equivalence; the layout is the ECO'd 2.0 lane
[files]
synth = "build/eco/ct_lane/synth.v"
def = "build/eco/ct_lane/final.def"
gds = "build/eco/ct_lane/final.gds"

# The routed lane that release 2.0 signed off, changed in its lower metal layers alone. M7 to M9
# and their vias hold only the supply grid's straps and joins in the lane; every other layer from
# M1 up holds wires of the changed nets.
[frozen]
start = "build/ct_lane/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "release 2.1 adds the challenge verdict by rewiring spare cells of the signed-off 2.0 lane"

# Power, as for release 2.0
[[goal]]
figure = "power_mw"
max = 19.5

# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the ECO's changed nets routed again: the ten nets that gain or lose a pin, the seven new ones
[[goal]]
figure = "nets_rerouted"
min = 17
max = 17

# The 2.0 rule put back into the patched RTL, caught by the testbench's challenge cases
[[fault]]
name = "syn_drop"
patch = "tests/faults/syn_drop.patch"
fails = "bench:run/test=rules"

# Committed abstract and timing views of the ECO'd lane, equal to those that make commit-eco-views writes
[[rebuilt]]
committed = "views/eco/ct_lane.lef"
built = "build/eco/views/ct_lane.lef"

[[rebuilt]]
committed = "views/eco/ct_lane_*.lib"
built = "build/eco/views/ct_lane_*.lib"
