include = "signoff/ratematch_top.limits.toml"
design = "designs/ratematch_top_ab.json"

# B stepping: the A-stepping RTL and synthesized netlist, and the layout after the hold and slew ECO, with
# the partitions' B views and layouts
[files]
synth = "build/flow/ratematch_top/1_synth/netlist.v"
def = "build/eco/ratematch_top/final.def"
gds = "build/eco/ratematch_top/final.gds"

# B-stepping targets: 10 ps of hold uncertainty and 90 ps on data nets, which the B constraints set. The data
# slew limit cannot be tightened here, since the included limits set it to the A stepping's 120 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The ECO starts from the A-stepping routed layout and may only add buffers and resize cells
[frozen]
start = "build/flow/ratematch_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[mode]]
name = "func"
sdc = ["eco/ratematch_top_b.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["eco/ratematch_top_b.sdc"]
vars = { CORE_PERIOD = "1000" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ratematch_lane"
lef = "build/eco/ratematch_lane/views/ratematch_lane.lef"
gds = "build/eco/ratematch_lane/final.gds"
report = "build/signoff/ratematch_lane_b/report.json"
lib = { slow = "build/eco/ratematch_lane/views/ratematch_lane_slow.lib", typical = "build/eco/ratematch_lane/views/ratematch_lane_typical.lib", fast = "build/eco/ratematch_lane/views/ratematch_lane_fast.lib" }

[[macro]]
name = "ratematch_output"
lef = "build/eco/ratematch_output/views/ratematch_output.lef"
gds = "build/eco/ratematch_output/final.gds"
report = "build/signoff/ratematch_output_b/report.json"
lib = { slow = "build/eco/ratematch_output/views/ratematch_output_slow.lib", typical = "build/eco/ratematch_output/views/ratematch_output_typical.lib", fast = "build/eco/ratematch_output/views/ratematch_output_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register bit lies in bits 1:0, and the clearing writes ignore the data"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_handshake.acknowledge", "u_regs.irq_line"]
reason = "the four-phase request and acknowledge and the interrupt line each pass two flip-flops into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n_out[3]"]
reason = "the core's reset state reaches the APB side through two flip-flops, so that an access during a core reset ends with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "the request's address, direction and data are held from the request's rise until its acknowledge, and the core takes them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.response_rdata", "u_handshake.response_error"]
reason = "the response is held from the acknowledge's rise until the request falls, and the APB side takes it only on its synchronized acknowledge"
