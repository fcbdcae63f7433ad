# ct_lane sign-off configuration
include = ["signoff/ct_lane.limits.toml", "signoff/ct_lane.common.toml"]
design = "designs/ct_lane.json"

[files]
synth = "build/ct_lane/synth.v"
def = "build/ct_lane/final.def"
gds = "build/ct_lane/final.gds"

# Power with the workload's activity, counted as in 1.0 (1.0: 24.68 mW, 1.2: 17.07 mW)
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
