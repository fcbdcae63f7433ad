# ct_lane port settings of both speed grades. The link budgets are one pair in ps for both grades,
# the same pair that constraints/ct_lane.sdc gives, because one top layout gives the top one share
# of each link. Both lane configurations include this file after the locked limits.

# Links to the top, registered at both ends; the top's flop, route and skew take these, the lane's own path the rest
[[timing.port]]
name = ["dsp*", "vrd_*", "miss_*", "install_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.640]

# Ring hops between neighbouring nodes, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in scan shift at 100 MHz, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port in every mode, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
