include = "signoff/ratematch_lane_fast.limits.toml"
design = "designs/ratematch_lane.json"

# 1.1 GHz grade of the shipping B stepping: the A-stepping RTL and synthesized netlist, and the layout after the
# hold and slew ECO
[files]
synth = "build/flow/ratematch_lane/1_synth/netlist.v"
def = "build/eco/ratematch_lane/final.def"
gds = "build/eco/ratematch_lane/final.gds"

# B-stepping targets: 10 ps of hold uncertainty and 90 ps on data nets, which the B constraints set. The data
# slew limit cannot be tightened here, since the included limits set it to the A stepping's 120 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The ECO starts from the A-stepping routed layout and may only add buffers and resize cells
[frozen]
start = "build/flow/ratematch_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Test ports, at half the clock period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Inputs: 909 ps less 30 ps of setup uncertainty less the receiving partition's 372 ps
# Outputs: 909 ps less 30 ps of setup uncertainty less the sending partition's 327 ps
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.507]
output_ns = [0.0, 0.552]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["eco/ratematch_lane_b.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["eco/ratematch_lane_b.sdc"]
vars = { CORE_PERIOD = "909" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan's test-mode input reaches every level for the SoC's test controller; resets are synchronous and the clock gates take scan_en, so no logic here depends on it yet"

# Power on the lane's own workload run, over its steady window of one beat a cycle. The design's bench clock is
# the 1.0 GHz grade's, so the run is given the signed-off period, which it reads ahead of the design's.
[power]
workload = "+test=workload +case=workload +period_ns=0.909"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
