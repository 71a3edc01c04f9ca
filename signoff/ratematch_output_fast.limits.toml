# Output partition: specification limits, 1.1 GHz speed grade
# The same layout as the 1.0 GHz grade, signed off with the core clock at 0.909 ns; every other limit is the
# 1.0 GHz grade's
kind = "block"
kit = "asap7"
cells = 36000                     # ceiling: twice the planned 18,000

[limits]
ir_drop_pct = 1.0                 # this level's share of the 3% per rail

[timing]
max_slew_ns = 0.12                # data nets; clock nets are held to 80 ps by the project's own script

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                 # the 1.1 GHz grade
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze, 41.0 x 81.5 um at the starting utilization of 58%
[[goal]]
figure = "die_area_um2"
max = 3400.0
