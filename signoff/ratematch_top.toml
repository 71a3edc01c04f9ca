include = "signoff/ratematch_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ratematch_top/1_synth/netlist.v"
def = "build/flow/ratematch_top/final.def"
gds = "build/flow/ratematch_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ratematch_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratematch_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ratematch_lane"
lef = "build/flow/ratematch_lane/views/ratematch_lane.lef"
gds = "build/flow/ratematch_lane/final.gds"
lib = { slow = "build/flow/ratematch_lane/views/ratematch_lane_slow.lib", typical = "build/flow/ratematch_lane/views/ratematch_lane_typical.lib", fast = "build/flow/ratematch_lane/views/ratematch_lane_fast.lib" }

[[macro]]
name = "ratematch_output"
lef = "build/flow/ratematch_output/views/ratematch_output.lef"
gds = "build/flow/ratematch_output/final.gds"
lib = { slow = "build/flow/ratematch_output/views/ratematch_output_slow.lib", typical = "build/flow/ratematch_output/views/ratematch_output_typical.lib", fast = "build/flow/ratematch_output/views/ratematch_output_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan's test-mode input reaches every level for the SoC's test controller; resets are synchronous and the clock gates take scan_en, so no logic here depends on it yet"
