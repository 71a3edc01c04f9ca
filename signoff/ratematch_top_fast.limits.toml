# Top level: specification limits (the partitions are hardened blocks here), 1.1 GHz speed grade
# The same layout as the 1.0 GHz grade, signed off with the core clock at 0.909 ns; every other limit is the
# 1.0 GHz grade's
kind = "block"
kit = "asap7"
cells = 22000                     # ceiling: twice the planned 11,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # this level's share of the 3% per rail

[timing]
max_slew_ns = 0.12                # data nets; clock nets are held to 80 ps by the project's own script

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                 # the 1.1 GHz grade
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# Encoder side: the adjacent encoder uses 400 ps of the cycle in both directions, the same absolute
# budget at this grade, since the neighbours' wires and clock-to-output do not shrink with the period
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Mapper side: 500 ps in both directions
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Configuration fabric
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in every mode: drive, load, and half of its clock for ports not named above
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_output_gbps"      # steady-state scrambled output, four lanes together: 32 bits a cycle
min = 35.2

[[goal]]
figure = "bench_ldpc_ingest_gbps" # LDPC data beats accepted per block: 64 bits a cycle
min = 70.4

# Outline of about 2:1 fitted to what the top holds: four lanes, the output partition in the east strip,
# the top's own west strip and channels of at most 12 um: 442.8 x 218.16 um (96,601 um2)
[[goal]]
figure = "die_area_um2"
max = 97000.0

# Power recovery: four lanes at 60 mW, the output partition and the top's own cells
[[goal]]
figure = "power_mw"
max = 250.0
