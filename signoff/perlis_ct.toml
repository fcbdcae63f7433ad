# perlis_ct sign-off configuration
include = ["signoff/perlis_ct.limits.toml", "signoff/perlis_ct.common.toml"]
design = "designs/perlis_ct.json"

# The layout to judge: final, or routed for the electrical ECO's reading of the top before it
[vars]
layout = "final"

[files]
synth = "build/perlis_ct/synth.v"
def = "build/perlis_ct/$layout.def"
gds = "build/perlis_ct/$layout.gds"

# Power with the workload's activity, counted as in 1.0 (1.0: 210.5 mW, 1.2: 145.92 mW)
[[goal]]
figure = "power_mw"
max = 170

# The hardened lane, placed as u_lane0 to u_lane7
[[macro]]
name = "ct_lane"
lef = "build/ct_lane/views/ct_lane.lef"
gds = "build/ct_lane/final.gds"
lib = { slow = "build/ct_lane/views/ct_lane_SS.lib", typical = "build/ct_lane/views/ct_lane_TT.lib", fast = "build/ct_lane/views/ct_lane_FF.lib" }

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
