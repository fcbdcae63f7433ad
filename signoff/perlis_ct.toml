# perlis_ct sign-off configuration, 850 MHz grade
include = ["signoff/perlis_ct.limits.toml", "signoff/perlis_ct.modes_850mhz.toml", "signoff/perlis_ct.common.toml"]
design = "designs/perlis_ct.json"

# The hardened lane, placed as u_lane0 to u_lane7, with its own 850 MHz grade's sign-off run
[[macro]]
name = "ct_lane"
lef = "build/ct_lane/views/ct_lane.lef"
gds = "build/ct_lane/final.gds"
report = "build/signoff/ct_lane/report.json"
lib = { slow = "build/ct_lane/views/ct_lane_SS.lib", typical = "build/ct_lane/views/ct_lane_TT.lib", fast = "build/ct_lane/views/ct_lane_FF.lib" }

