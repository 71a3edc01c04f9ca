# Output partition settings

# Synthesis
DESIGN = ratematch_output
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/output/*.sv))
CLOCKS = clk
BLACKBOXES =
MACRO_LIBS =
ADDITIONAL_LEFS =

# Floorplan: the plan's 42 x 84 um outline, scaled to the synthesized area
FLOORPLAN = output
CORE_UTILIZATION = 58
DIE_ASPECT = 0.5
# Outline and pins frozen at release 1.0; the utilization above then only checks the synthesized area
OUTLINE = $(OUTPUT_OUTLINE)
FROZEN_PINS = flow/pins/ratematch_output.tcl
CORE_MARGIN = 0.54

# Power grid to M6
PDN_TCL = flow/grid_partition.tcl
STRAP_PITCH = 5.4

# Placement and scan: two chains on clk
PLACE_DENSITY = 0.72
SUPPLY_PIN_LAYER = M6
MAX_ROUTING_LAYER = M6
SCAN_CHAINS = clk {0 1}
