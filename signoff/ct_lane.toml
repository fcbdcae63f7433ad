# ct_lane sign-off configuration, 850 MHz grade
include = ["signoff/ct_lane.limits.toml", "signoff/ct_lane.modes_850mhz.toml", "signoff/ct_lane.ports.toml", "signoff/ct_lane.common.toml"]
design = "designs/ct_lane.json"
