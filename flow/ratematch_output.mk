# Output partition settings

# Synthesis
DESIGN = ratematch_output
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/output/*.sv))
CLOCKS = clk
BLACKBOXES =
MACRO_LIBS =
ADDITIONAL_LEFS =

# Floorplan: a tall, narrow outline along the east strip of the top, its pins in the middle of the long edges
FLOORPLAN = output
CORE_UTILIZATION = 58
DIE_ASPECT = 0.125
OUTPUT_PIN_SPAN = 81.54
# Outline derived by make new-outline at the utilization and aspect above, and pins frozen from its routed
# layout; NEW_PINS=1 places the pins again from the plan
OUTLINE = $(OUTPUT_OUTLINE)
FROZEN_PINS = $(if $(NEW_PINS),,flow/pins/ratematch_output.tcl)
CORE_MARGIN = 0.54

# Power grid to M6
PDN_TCL = flow/grid_partition.tcl
STRAP_PITCH = 5.4

# Repair: keep 60 ps of setup in hand. The tall outline spreads the four packers along 160 um, and
# m_axis_tready reaches each packer's word-valid register through eight cells, so with no margin the pin's
# setup arc rose from 150 to 193 ps and left the top's mapper input 8 ps. With the margin it is 134 to 147 ps.
SETUP_MARGIN = 60

# Repair: no hold buffer on m_axis_tready's own net, whose hold the top pads at its port. The first build
# with spares put one there (28.6 ps) in front of the port buffer, on every setup path from the ready, and
# the flat slack of the ready into the packers fell to -8.6 ps. The ready's worst hold inside the partition
# was 28.4 ps with that buffer's 11.6 ps at the fast corner.
HOLD_FREE_PORTS = m_axis_tready

# Repair: time m_axis_tready's hold and setup as the top sees them. At 909 ps flat timing read the ready's
# hold into this partition 34 to 44 ps worse than this partition's own session, and the top read its setup
# 46 to 60 ps worse. The hold repair therefore sees the ready 45 ps early and 46 ps late. Only the repair
# sees these values.
INPUT_HOLD_PAD = 45
INPUT_HOLD_MAX = 596 550
INPUT_HOLD_PORTS = m_axis_tready

# Repair: give each of the ready's branches that still misses hold a delay buffer of its own, beside its
# register, while its setup under the values above keeps 24 ps, one low-threshold BUFx2's delay at the slow
# corner. The repair alone put its cells on the shared fanout, where the packers' setup took them back, and
# left the arbiter's last_lane registers 8.0 ps short in flat timing.
BRANCH_HOLD_PORTS = m_axis_tready
BRANCH_HOLD_BUFFER = BUFx2_ASAP7_75t_L
BRANCH_SETUP_ROOM = 24

# B ECO: where no buffer fits, give a branch's delay buffer the regular threshold while its setup in the
# view above keeps -30 ps in the ECO's own session. B's 10 ps of hold uncertainty left flat hold into
# g_lane[2].u_packer.word_valid at -0.8 ps, and the top's own setup on the ready was +13.6 ps. The ECO's
# session, on the wires of its routing round, reads that branch's setup in the padded view at -26.0 ps where
# the extracted B layout reads +3.8 ps. The slower buffer adds about 1.5 ps at the fast corner and 6 ps at
# the slow one.
ECO_BRANCH_SWAP_BUFFER = BUFx2_ASAP7_75t_R
ECO_BRANCH_SWAP_ROOM = -30

# Pictures of the placed and routed partition, which stands upright and narrow, in pixels across
PICTURE_WIDTH = 260

# Placement and scan: two chains on clk
PLACE_DENSITY = 0.72
SUPPLY_PIN_LAYER = M6
MAX_ROUTING_LAYER = M6
SCAN_CHAINS = clk {0 1}

# Spares: tiles 21 um across, the whole core's width, and 16 um high give ten groups up the partition, 1.4%
# of its cells. A square pitch of 16 um would add a second column in the last 4 um and double that share.
SPARE_PITCH = 21 16
