# Lane partition: specification limits (four identical instances at the top)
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
period_ns = 1.0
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

# No die-area goal while the outline is derived again from the 52% starting utilization: the RTL has
# grown since the outline was fixed (34,011 synthesized cells at release 1.0), and the goal returns at
# the figure that the new outline gives
