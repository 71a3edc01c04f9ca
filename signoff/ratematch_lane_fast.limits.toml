# Lane partition: specification limits (four identical instances at the top), 1.1 GHz speed grade
# The same layout as the 1.0 GHz grade, signed off with the core clock at 0.909 ns; every other limit is the
# 1.0 GHz grade's
kind = "block"
kit = "asap7"
cells = 48000                     # ceiling: twice the planned 24,000 at eight tile rows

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

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }

# Outline at the 52% starting utilization, derived from the synthesized lane of 43,334 cells:
# 172.368 x 108.0 um (18,615.7 um2); the ceiling leaves 1.5% for row and pin-pitch rounding
[[goal]]
figure = "die_area_um2"
max = 18900.0

# Power recovery: the sign-off workload's power at most 60 mW, 29% below release 1.5's 84.75 mW. The
# register-file macros' clock pins draw 5.38 mW a macro when clocked every cycle (43 mW for the eight), and
# each macro is read or written on only a share of the cycles.
[[goal]]
figure = "power_mw"
max = 60.0
