# ct_lane modes of the 850 MHz speed grade. Both grades name their modes func and shift, so that the
# locked clock and port entries bind in both; the core period comes from CORE_PERIOD_PS.

# Functional operation at 850 MHz, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/ct_lane.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# Scan shift, both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/ct_lane.sdc"]
vars = { CORE_PERIOD_PS = "1176" }
