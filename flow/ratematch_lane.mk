# Lane partition settings

# Synthesis
DESIGN = ratematch_lane
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
CLOCKS = clk
BLACKBOXES =
MACRO_LIBS = $(MACRO_LIB)
ADDITIONAL_LEFS = $(MACRO_LEF)

# Floorplan: the plan's lane, scaled to the synthesized area at an aspect that brings the top to 2:1
FLOORPLAN = lane
CORE_UTILIZATION = 52
DIE_ASPECT = 1.85
# Outline derived by make new-outline at the utilization and aspect above, and pins frozen from its routed
# layout; NEW_PINS=1 places the pins again from the plan
OUTLINE = $(LANE_OUTLINE)
FROZEN_PINS = $(if $(NEW_PINS),,flow/pins/ratematch_lane.tcl)
CORE_MARGIN = 0.54
MACRO_PIN_CHANNEL = 14

# Power grid to M6
PDN_TCL = flow/grid_partition.tcl
STRAP_PITCH = 5.4

# Placement and scan: four chains on clk
SUPPLY_PIN_LAYER = M6
CHECK_BAD_MASTER = fakeregfile_128x64
MAX_ROUTING_LAYER = M6
SCAN_CHAINS = clk {0 1 2 3}

# Spares: one group in each 20 um tile that holds rows, 1.3% of the cells, every cell within 17 um of a group
SPARE_PITCH = 20

# Clock tree: no bound on the way between buffers. Release 1.5 kept a buffer at least every 50 um, after a
# tree whose root landed just above the macros reached 96 ps at its second level once routed. With the
# macros' clock gates the root lands beside the selector, and the bound only added levels: the lane's tree
# had eight against six without it, its registers were clocked 20 ps later, and hold buffers took 4.02% of
# the cell area against 2.45%. The clock-tree check holds every tree pin to 80 ps.

# Repair: keep 40 ps of setup in hand behind the tree and at global route. With no margin, the repair's
# sizing for area spent the lane's slack down to 11 ps at global route, and its worst path (through
# clockgate$_154 into the selector's fetch logic) ended at 22 ps once routed. On the wider outline of
# release 1.4 the read of macro 4 into the selector's emit register ended at 21.5 ps with 20 ps in hand,
# its macro clocked 48 ps after the register, and at 32.2 ps with 40.
SETUP_MARGIN = 40

# Clock gates that synthesis infers: the low-threshold cell. At 909 ps the enable of clockgate$_155, 20 cells
# from a fetch's ldpc_type, missed by 4.6 ps at sign-off against 116 ps of setup time at the regular-threshold
# gate's enable; the low-threshold gate's is about 80 ps.
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# Routing: M6 above the macros is left to the top, which crosses the lane rows there, since the central
# channel alone has too few tracks for the lanes' ingest and parameter buses
TOP_CROSSING_LAYER = M6
TOP_CROSSING_MARGIN = 6
