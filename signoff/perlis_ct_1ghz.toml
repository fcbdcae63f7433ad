# perlis_ct sign-off configuration, 1 GHz grade: the same layout as perlis_ct, clk at 1.000 ns
include = ["signoff/perlis_ct.limits.toml", "signoff/perlis_ct.modes_1ghz.toml", "signoff/perlis_ct.common.toml"]
design = "designs/perlis_ct_1ghz.json"

# The hardened lane, placed as u_lane0 to u_lane7, with its own 1 GHz grade's sign-off run
[[macro]]
name = "ct_lane"
lef = "build/ct_lane/views/ct_lane.lef"
gds = "build/ct_lane/final.gds"
report = "build/signoff/ct_lane_1ghz/report.json"
lib = { slow = "build/ct_lane/views/ct_lane_SS.lib", typical = "build/ct_lane/views/ct_lane_TT.lib", fast = "build/ct_lane/views/ct_lane_FF.lib" }

# The speed grade's core period
[[goal]]
figure = "period_ns"
max = 1.0
