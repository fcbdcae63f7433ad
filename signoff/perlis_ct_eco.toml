# perlis_ct ECO sign-off configuration
include = ["signoff/perlis_ct.limits.toml", "signoff/perlis_ct.common.toml"]
design = "designs/perlis_ct_eco.json"

# The top's own netlist and layout are those of release 2.0; its GDS holds the ECO'd lanes. The
# layout is given as a database, because sign-off refuses a frozen start that is byte for byte
# the final layout, and the top's DEF is unchanged.
[files]
synth = "build/perlis_ct/synth.v"
odb = "build/eco/perlis_ct/final.odb"
gds = "build/eco/perlis_ct/final.gds"

# The top that release 2.0 signed off, unchanged in every layer
[frozen]
start = "build/perlis_ct/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 2.1 changes only the lanes, whose ECO keeps their pins and their views' shape"

# Power, as for release 2.0
[[goal]]
figure = "power_mw"
max = 170

# The top's own layout unchanged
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

[[goal]]
figure = "nets_rerouted"
max = 0

# The ECO'd lane, placed as u_lane0 to u_lane7
[[macro]]
name = "ct_lane"
lef = "build/eco/ct_lane/views/ct_lane.lef"
gds = "build/eco/ct_lane/final.gds"
lib = { slow = "build/eco/ct_lane/views/ct_lane_SS.lib", typical = "build/eco/ct_lane/views/ct_lane_TT.lib", fast = "build/eco/ct_lane/views/ct_lane_FF.lib" }

# Committed abstract and timing views of the top with the ECO'd lanes, equal to those that make
# commit-eco-views writes
[[rebuilt]]
committed = "views/eco/perlis_ct.lef"
built = "build/eco/views/perlis_ct.lef"

[[rebuilt]]
committed = "views/eco/perlis_ct_*.lib"
built = "build/eco/views/perlis_ct_*.lib"

# The 2.0 rule put back into the patched RTL, caught by the testbench's challenge cases
[[fault]]
name = "syn_drop"
patch = "tests/faults/syn_drop.patch"
fails = "bench:run/test=rules"
