# Top level settings

# Synthesis: the partitions stay black boxes, so the count is the top's own
DESIGN = ratematch_top
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/output/*.sv))
CLOCKS = clk pclk
BLACKBOXES = ratematch_lane ratematch_output
MACRO_LIBS =
ADDITIONAL_LEFS =

# Stepping: the A and B function by default, whose layout the B ECO and the C metal-only change start from.
# STEPPING=C synthesizes the C function into the C stepping's own folder, with the same script and settings.
STEPPING ?= AB
RTL_DEFINES = $(if $(filter C,$(STEPPING)),,RM_STEPPING_AB)
LEVEL_RESULTS = $(if $(filter C,$(STEPPING)),build/eco/ratematch_top_c)

# Keep both tie cells of every metal revision bit, the open one too, so that a metal-only change can swap it
KEEP_CELLS = u_regs.g_revision[*].u_bit.u_high u_regs.g_revision[*].u_bit.u_low

# Partition views from their placed databases
PARTITIONS = ratematch_lane ratematch_output
BLOCK_LEFS = $(foreach part,$(PARTITIONS),build/flow/$(part)/views/$(part).lef)
BLOCK_LIBS = $(foreach part,$(PARTITIONS),build/flow/$(part)/views/$(part)_slow.lib)
BLOCK_FAST_LIBS = $(foreach part,$(PARTITIONS),build/flow/$(part)/views/$(part)_fast.lib)
BLOCK_GDS = $(foreach part,$(PARTITIONS),build/flow/$(part)/final.gds)
LANE_PLAN = build/flow/ratematch_lane/plan.json
OUTPUT_PLAN = build/flow/ratematch_output/plan.json
PLAN_INPUTS = $(LANE_PLAN) $(OUTPUT_PLAN) $(BLOCK_LEFS) $(BLOCK_LIBS)

# Floorplan: two lane rows around a 12 um channel, rows east of the output partition for the mapper port's
# buffers, and a west strip sized from the cells that release 1.3's layout placed in its west strip. These
# gather within 50 um of the channel on either side, and the strip holds them there at 54%, the placement
# density of 0.62 less the one-site padding.
FLOORPLAN = top
CORE_UTILIZATION = 54
CORE_MARGIN = 2.16
CHANNEL_HEIGHT = 12
OUTPUT_EAST_GAP = 6.5
TOP_STRIP_CELLS = 1408
TOP_STRIP_BAND = 100
# Outline derived by make new-outline around the lanes and the output partition, and pins frozen from its
# routed layout; NEW_PINS=1 places the pins again from the plan
OUTLINE = $(TOP_OUTLINE)
FROZEN_PINS = $(if $(NEW_PINS),,flow/pins/ratematch_top.tcl)

# Power grid: the top's own straps to M9, joined to the partitions' M6 pins
PDN_TCL = flow/grid_top.tcl
STRAP_PITCH = 10.8

# Clock trunk from the clock corner along the channel, tapped at each partition, with the top's own
# registers and the configuration clock on trees of their own, along which the scan chains are stitched
# again
CTS_SCRIPT = flow/cts_top.tcl
# Build the top's own tree from BUFx8 up. It crosses the west strip and the channel in long hops of one
# load each, where a BUFx4 took 45 to 50 ps a hop, and the flat insertion came to 629.5 ps with it.
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_INPUTS = $(BLOCK_LIBS) flow/restitch.tcl
TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
TRUNK_SPACING = 60
TAP_BUFFER = BUFx12f_ASAP7_75t_L
DELAY_BUFFER = BUFx2_ASAP7_75t_R
CTS_BUFFER_DISTANCE = 50
BALANCE_ROUNDS = 4

# Placement: a port buffer placed more than 50 um from its port goes back beside it, unless a partition lies there
PORT_BUFFER_PULL = 50

# Repair: pad hold on the encoder's inputs by 50 ps. The flat timing of release 1.1's first top builds put the
# ports' reference 40 to 50 ps earlier than the top's own session does, and s_axis_tuser and m_axis_tready
# missed hold there by up to 3 ps in A and 5 ps in B. At 909 ps the top has no setup left on m_axis_tready's
# net to pay for the pad (14.0 ps at sign-off in the first build), so the output partition pads the ready's
# branches inside instead.
INPUT_HOLD_PAD = 50
INPUT_HOLD_PORTS = s_axis_*

# Repair: keep 20 ps of setup in hand. At 909 ps the flow read +1.6 ps on u_queue's path from gold_pending
# into lane_start_pos, 28 cells, where sign-off read -3.8 ps.
SETUP_MARGIN = 20

# Repair: the mapper port's outputs stand beside u_output, where the B ECO can add no repeater, so the flow
# holds them to 80 ps against the B stepping's 90 (the B ECO left m_axis_tdata[16] at 95 ps without this)
PORT_SLEW_LIMIT = 80
PORT_SLEW_PORTS = m_axis_*

# Repair: buffer every long net while it is placed, since a net that routing sends over the partitions
# has no rows beside it for a repeater later
MAX_WIRE_LENGTH = 100

# Routing: no wires in the strips between the partitions and the die edge, where no repeater can stand
EDGE_STRIP_WIDTH = 5

# Placement and scan: two chains on clk, one on pclk
SUPPLY_PIN_LAYER = M9
CHECK_BAD_MASTER = ratematch_lane
MAX_ROUTING_LAYER = M7
SCAN_CHAINS = clk {18 19} pclk {20}

# Spares: 32 um tiles give a column of groups on the west strip's centre line, a row along the channel and
# groups on the channel before u_output and on the mapper port's strip east of it
SPARE_PITCH = 32

# A free site on each side of every spare: the C change's route left 3 violations between the pins of two
# abutting NOR2 spares
SPARE_PADDING = 1
SPARE_GROUP = $(SPARE_GROUP_TOP)
