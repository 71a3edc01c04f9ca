include = "signoff/ratematch_top_fast.limits.toml"
design = "designs/ratematch_top_fast.json"

# 1.1 GHz grade of the shipping C stepping: the resynthesized C RTL, and the B layout after the metal-only change,
# with the partitions' B views and layouts. The design's copy clocks the bench at 0.909 ns, where the bench's
# rates are measured against this grade's goals.
[files]
synth = "build/eco/ratematch_top_c/1_synth/netlist.v"
def = "build/eco/ratematch_top_c/final.def"
gds = "build/eco/ratematch_top_c/final.gds"

# C keeps the B targets: 10 ps of hold uncertainty and 90 ps on data nets, which the B constraints set
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# The change starts from the B routed layout and may only reconnect spare cells and the revision's tie cells
# on the layers below M7
[frozen]
start = "build/eco/ratematch_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "V6", "V7", "M8", "V8", "M9"]
reason = "a metal-only change remakes only the masks of the layers that it rewires"

[[mode]]
name = "func"
sdc = ["eco/ratematch_top_b.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["eco/ratematch_top_b.sdc"]
vars = { CORE_PERIOD = "909" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ratematch_lane"
lef = "build/eco/ratematch_lane/views/ratematch_lane.lef"
gds = "build/eco/ratematch_lane/final.gds"
report = "build/signoff/ratematch_lane_fast/report.json"
lib = { slow = "build/eco/ratematch_lane/views/ratematch_lane_slow.lib", typical = "build/eco/ratematch_lane/views/ratematch_lane_typical.lib", fast = "build/eco/ratematch_lane/views/ratematch_lane_fast.lib" }

[[macro]]
name = "ratematch_output"
lef = "build/eco/ratematch_output/views/ratematch_output.lef"
gds = "build/eco/ratematch_output/final.gds"
report = "build/signoff/ratematch_output_fast/report.json"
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
