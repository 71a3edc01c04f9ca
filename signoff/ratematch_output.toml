include = "signoff/ratematch_output.limits.toml"
design = "designs/ratematch_output.json"

[files]
synth = "build/flow/ratematch_output/1_synth/netlist.v"
def = "build/flow/ratematch_output/final.def"
gds = "build/flow/ratematch_output/final.gds"

# Port budgets: the top leaves each partition port 450 ps inside the partition on inputs and 400 ps on outputs
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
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
sdc = ["constraints/ratematch_output.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ratematch_output.sdc"]
vars = { CORE_PERIOD = "1000" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan's test-mode input reaches every level for the SoC's test controller; resets are synchronous and the clock gates take scan_en, so no logic here depends on it yet"
