include = "signoff/ratematch_lane.limits.toml"
design = "designs/ratematch_lane.json"

[files]
synth = "build/flow/ratematch_lane/1_synth/netlist.v"
def = "build/flow/ratematch_lane/final.def"
gds = "build/flow/ratematch_lane/final.gds"

# Port budgets: the top leaves each partition port 450 ps inside the partition on inputs and 400 ps on outputs
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ratematch_lane.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ratematch_lane.sdc"]
vars = { CORE_PERIOD = "1000" }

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

# Power on the lane's own workload run, over its steady window of one beat a cycle
[power]
workload = "+test=workload +case=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Deliberately broken lanes that the lane testbench must fail
[[fault]]
patch = "tests/faults/lane_emit_bits_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_credit_hold_nr_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_e_16bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_set_complete_late8.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_block_done_late6.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_params_late_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_emit_credit_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_set1_after_reset.patch"
fails = "bench"
