# ct_lane sign-off configuration, 1 GHz grade: the same layout as ct_lane, clk at 1.000 ns
include = ["signoff/ct_lane.limits.toml", "signoff/ct_lane.modes_1ghz.toml", "signoff/ct_lane.ports.toml", "signoff/ct_lane.common.toml"]
design = "designs/ct_lane_1ghz.json"

# The speed grade's core period
[[goal]]
figure = "period_ns"
max = 1.0
