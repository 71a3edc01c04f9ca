# Settings shared by every level

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PLACE_SITE = asap7sc7p5t
MACRO_NAME = fakeregfile_128x64
MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
RTL_PARAMETERS =
RTL_DEFINES =
KEEP_CELLS =
LEVEL_RESULTS =
COMMON_RTL = rtl/common/rm_clock_gate.sv rtl/common/rm_reset_tree.sv rtl/common/rm_revision_bit.sv \
  rtl/common/rm_sram_128x64.sv rtl/common/rm_sync_bit.sv

# Threshold flavours: regular cells first, low threshold where timing needs it
VT = RVT LVT
VT_TAG_RVT = R
VT_TAG_LVT = L
VT_TAG_SLVT = SL
SC_LEF = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIB_FILES = $(call corner_libs,SS)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
FAST_LIB_FILES = $(call corner_libs,FF)

# Cells never used: the kit's thin cells, and the flip-flops without a scan twin, with an asynchronous
# control or on the falling edge
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS = 16

# Outlines of every level, as derived from their synthesized area
include flow/outlines.mk

# Floorplan and pins; the levels set what they use, and the rest stays empty here so that the settings of a
# level that calls another one's make cannot leak into it
IO_PLACER_H = M4
IO_PLACER_V = M5
MACRO_ROWS_HALO_X = 2.0
MACRO_ROWS_HALO_Y = 1.08
MACRO_PIN_CHANNEL =
CHANNEL_HEIGHT =
DIE_ASPECT =
OUTPUT_EAST_GAP =
OUTPUT_PIN_SPAN =
TOP_STRIP_CELLS =
TOP_STRIP_BAND =
PICTURE_WIDTH =
PARTITIONS =
BLOCK_LEFS =
BLOCK_LIBS =
LANE_PLAN =
OUTPUT_PLAN =
PLAN_INPUTS =

# Taps and grid
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 2.0
PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# Placement
MIN_ROUTING_LAYER = M2
PLACE_DENSITY = 0.62
CELL_PAD_IN_SITES = 1
SCAN_BAND = 5.0
SPARE_PITCH =

# Spare groups: member and master, in the order that they are laid out. AO22x1 with one of the inverters serves
# as the two-input multiplexer, which the kit lacks. The top's group trades the XNOR and the BUFx2 for two
# BUFx4, because its changes run long nets across the west strip and the channel.
SPARE_GROUP_PARTITION = tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R inv0 INVx1_ASAP7_75t_R \
  inv1 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R \
  nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R \
  aoi22 AOI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R xnor XNOR2x1_ASAP7_75t_R \
  flop SDFHx1_ASAP7_75t_R
SPARE_GROUP_TOP = tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R inv0 INVx1_ASAP7_75t_R \
  inv1 INVx1_ASAP7_75t_R buf0 BUFx4_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R \
  nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R \
  oai21 OAI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R \
  flop SDFHx1_ASAP7_75t_R
SPARE_GROUP = $(SPARE_GROUP_PARTITION)
SPARE_PADDING = 0

# Clock tree: low-threshold buffers keep the partitions' trees short
CTS_SCRIPT = flow/cts.tcl
CTS_INPUTS =
CLOCK_PORT = clk
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW = 25
MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
MACRO_CLOCK_CANDIDATES = 7
CLOCK_WIRE_LAYER = M5
CLOCK_MIN_LAYER = M4
CLOCK_CELL_PATTERN = ^(BUF|INV|CKINV|HB|ICG)
CLOCK_SLEW_LIMIT = 80
TRUNK_BUFFER =
TRUNK_SPACING =
TAP_BUFFER =
DELAY_BUFFER =
BALANCE_ROUNDS =
CTS_BUFFER_DISTANCE =

# Repair behind the tree, with a hold margin for routed wires and flat timing
SETUP_MARGIN = 0
MAX_WIRE_LENGTH = 0
HOLD_MARGIN = 15
HOLD_FREE_PORTS =
ROUTED_HOLD_MARGIN = 5

# Routing: share of each layer's tracks that global routing leaves free
ROUTING_ADJUSTMENT = 0.25
EDGE_STRIP_WIDTH =
TOP_CROSSING_LAYER =
TOP_CROSSING_MARGIN =
PORT_BUFFER_PULL =
INPUT_HOLD_PAD =
INPUT_HOLD_MAX =
BRANCH_HOLD_PORTS =
BRANCH_HOLD_BUFFER = BUFx2_ASAP7_75t_R
BRANCH_SETUP_ROOM = 30
ECO_BRANCH_SWAP_BUFFER =
ECO_BRANCH_SWAP_ROOM = 8
INPUT_HOLD_PORTS =
PORT_SLEW_LIMIT =
PORT_SLEW_PORTS =

# Fill and the layout merge
FILL_CELLS = $(foreach vt,$(VT),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
RUN_GDS = python3 flow/gds.py
BLOCK_GDS =
BLOCK_FAST_LIBS =
