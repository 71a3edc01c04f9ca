# Layout stages of one level

include tools/tools.mk
include flow/common.mk
include flow/$(LEVEL).mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
PYTHON ?= python3
RESULTS_DIR = $(or $(LEVEL_RESULTS),build/flow/$(DESIGN))
REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR = $(RESULTS_DIR)/logs
FLOW_DIR = flow
SDC_FILE = constraints/$(DESIGN).sdc
# The speed grade's period and partition budgets, which every level's constraints read
GRADE_TCL = constraints/grade.tcl
# A grade named in the environment changes the build, so the stamps count it
CORE_PERIOD ?=
SYNTH_NETLIST = $(RESULTS_DIR)/1_synth/netlist.v
PLAN_JSON = $(RESULTS_DIR)/plan.json
PLAN_TCL = $(RESULTS_DIR)/plan.tcl
LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_LIBS) $(BLOCK_LIBS)
FAST_CORNER_LIBS = $(FAST_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
VIEW_SDC = $(RESULTS_DIR)/views.sdc
LAYOUT_LEFS = $(ADDITIONAL_LEFS) $(BLOCK_LEFS)
STAMP = $(PYTHON) flow/stamp.py

export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LAYOUT_LEFS LIB_FILES MACRO_LIBS PLACE_SITE DESIGN RTL_FILES BLACKBOXES
export RTL_PARAMETERS RTL_DEFINES KEEP_CELLS
export SDC_FILE RESULTS_DIR REPORTS_DIR FLOW_DIR SYNTH_NETLIST PLAN_TCL THREADS VT DONT_USE_CELLS SYNTH_DONT_USE_CELLS
export CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS IO_PLACER_H IO_PLACER_V MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
export TAP_CELL_NAME TAP_DISTANCE ROW_MIN_WIDTH PHYSICAL_CELLS PDN_TCL STRAP_PITCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY CELL_PAD_IN_SITES SCAN_BAND SCAN_CHAINS
export CORE_UTILIZATION CORE_MARGIN MACRO_PIN_CHANNEL MACRO_NAME MACRO_LEF CHANNEL_HEIGHT DIE_ASPECT OUTPUT_EAST_GAP OUTPUT_PIN_SPAN TOP_STRIP_CELLS TOP_STRIP_BAND
export LANE_PLAN OUTPUT_PLAN OUTLINE FROZEN_PINS PORT_BUFFER_PULL INPUT_HOLD_PAD INPUT_HOLD_MAX INPUT_HOLD_PORTS BRANCH_HOLD_PORTS BRANCH_HOLD_BUFFER BRANCH_SETUP_ROOM PORT_SLEW_LIMIT PORT_SLEW_PORTS
export FAST_CORNER_LIBS CLOCK_PORT CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CLOCK_WIRE_LAYER CLOCK_MIN_LAYER
export CLOCK_CELL_PATTERN CLOCK_SLEW_LIMIT SETUP_MARGIN HOLD_MARGIN FILL_CELLS VIEW_SDC TRUNK_BUFFER TRUNK_SPACING
export TAP_BUFFER MACRO_CLOCK_BUFFER MACRO_CLOCK_GATE MACRO_CLOCK_CANDIDATES ROUTING_ADJUSTMENT BLOCK_LIBS DELAY_BUFFER BALANCE_ROUNDS
export TOP_CROSSING_LAYER TOP_CROSSING_MARGIN CTS_BUFFER_DISTANCE ROUTED_HOLD_MARGIN
export MAX_WIRE_LENGTH EDGE_STRIP_WIDTH LANE_OUTLINE OUTPUT_OUTLINE SPARE_PITCH SPARE_PADDING SPARE_GROUP HOLD_FREE_PORTS

.PHONY: synth outline floorplan scan power place_global place_detail place picture views partitions equivalence base_equivalence \
  wrapper_equivalence
.PHONY: check check_bad script FORCE
.PHONY: cts repair route_global route final gds pictures
synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/2_floorplan.odb
scan: $(RESULTS_DIR)/3_scan.odb
power: $(RESULTS_DIR)/4_power.odb
place_global: $(RESULTS_DIR)/5_place_global.odb
place_detail place: $(RESULTS_DIR)/6_place_detail.odb
picture: $(RESULTS_DIR)/6_place_detail.png
cts: $(RESULTS_DIR)/7_cts.odb
repair: $(RESULTS_DIR)/8_repair.odb
route_global: $(RESULTS_DIR)/9_route_global.odb
route: $(RESULTS_DIR)/10_route.odb
final: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds
views: $(RESULTS_DIR)/views/$(DESIGN).lef
pictures: $(RESULTS_DIR)/7_cts.clock.png $(RESULTS_DIR)/final.png $(RESULTS_DIR)/final.clock.png

$(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR):
	mkdir -p $@

# Each stage depends on a stamp of its inputs' content and its settings, which is rewritten only when they
# change, so a stage runs again on a change of content and never on a date alone.

# Synthesis
$(RESULTS_DIR)/1_synth.stamp: FORCE | $(RESULTS_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) $(GRADE_TCL) $(SYNTHESIS_SCRIPT) -- $(DESIGN) $(VT) $(SYNTH_DONT_USE_CELLS) $(CORE_PERIOD) \
	  $(BLACKBOXES) $(RTL_PARAMETERS) $(RTL_DEFINES) $(KEEP_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)

$(SYNTH_NETLIST): $(RESULTS_DIR)/1_synth.stamp | $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/1_synth
	$(RUN_SYNTHESIS) 2>&1 | tee $(LOG_DIR)/1_synth.log
	@test -s $@

# Outline of the lane or the top from its synthesized area, into the generated settings
outline: $(SYNTH_NETLIST)
	$(PYTHON) flow/derive_outline.py $(FLOORPLAN) $(RESULTS_DIR)/1_synth/cells.txt flow/outlines.mk

# Views and layouts of the partitions that the top places
partitions:
	$(foreach part,$(PARTITIONS),$(MAKE) -f flow/stages.mk LEVEL=$(part) views gds &&) true

# Floorplan
$(RESULTS_DIR)/2_floorplan.stamp: $(SYNTH_NETLIST) $(if $(PARTITIONS),partitions) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(RESULTS_DIR)/1_synth/cells.txt $(SDC_FILE) $(GRADE_TCL) flow/floorplan.py flow/floorplan.tcl \
	  flow/common.tcl $(PLAN_INPUTS) $(FROZEN_PINS) -- $(FLOORPLAN) $(CORE_UTILIZATION) $(CORE_MARGIN) \
	  $(MACRO_PIN_CHANNEL) $(CHANNEL_HEIGHT) $(DIE_ASPECT) $(OUTPUT_EAST_GAP) $(OUTPUT_PIN_SPAN) $(TOP_STRIP_CELLS) $(TOP_STRIP_BAND) $(IO_PLACER_H) $(IO_PLACER_V) $(VT) \
	  $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) $(ROW_MIN_WIDTH) $(OUTLINE)

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.stamp | $(REPORTS_DIR) $(LOG_DIR)
	$(PYTHON) flow/floorplan.py $(FLOORPLAN) $(RESULTS_DIR)/1_synth/cells.txt $(PLAN_JSON)
	rm -f $@
	$(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log
	@test -s $@

# Scan flip-flops
$(RESULTS_DIR)/3_scan.stamp: $(RESULTS_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/2_floorplan.odb flow/scan.tcl flow/common.tcl

$(RESULTS_DIR)/3_scan.odb: $(RESULTS_DIR)/3_scan.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log
	@test -s $@

# Taps and power grid
$(RESULTS_DIR)/4_power.stamp: $(RESULTS_DIR)/3_scan.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/3_scan.odb flow/power.tcl $(PDN_TCL) flow/common.tcl -- $(TAP_CELL_NAME) \
	  $(TAP_DISTANCE) $(ROW_MIN_WIDTH) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) $(STRAP_PITCH)

$(RESULTS_DIR)/4_power.odb: $(RESULTS_DIR)/4_power.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/power.tcl 2>&1 | tee $(LOG_DIR)/4_power.log
	@test -s $@

# Global placement, scan chains and repair
$(RESULTS_DIR)/5_place_global.stamp: $(RESULTS_DIR)/4_power.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/4_power.odb flow/place_global.tcl flow/stitch.tcl flow/spares.tcl flow/checks.tcl flow/common.tcl \
	  $(SDC_FILE) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) -- $(PLACE_DENSITY) $(CELL_PAD_IN_SITES) $(SCAN_BAND) $(SCAN_CHAINS) $(DONT_USE_CELLS) \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PORT_BUFFER_PULL) $(SPARE_PITCH) $(SPARE_GROUP)

$(RESULTS_DIR)/5_place_global.odb: $(RESULTS_DIR)/5_place_global.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/place_global.tcl 2>&1 | tee $(LOG_DIR)/5_place_global.log
	@test -s $@

# Detailed placement and the placed timing
$(RESULTS_DIR)/6_place_detail.stamp: $(RESULTS_DIR)/5_place_global.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/5_place_global.odb flow/place_detail.tcl flow/checks.tcl flow/common.tcl $(SDC_FILE) $(GRADE_TCL) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) -- \
	  $(SPARE_PADDING)

$(RESULTS_DIR)/6_place_detail.odb: $(RESULTS_DIR)/6_place_detail.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/place_detail.tcl 2>&1 | tee $(LOG_DIR)/6_place_detail.log
	@test -s $@

# Clock tree
$(RESULTS_DIR)/7_cts.stamp: $(RESULTS_DIR)/6_place_detail.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/6_place_detail.odb $(CTS_SCRIPT) flow/common.tcl $(SDC_FILE) $(GRADE_TCL) $(CTS_INPUTS) -- \
	  $(CLOCK_PORT) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CLOCK_WIRE_LAYER) $(CLOCK_MIN_LAYER) \
	  $(TRUNK_BUFFER) $(TRUNK_SPACING) $(TAP_BUFFER) $(MACRO_CLOCK_BUFFER) $(MACRO_CLOCK_GATE) $(MACRO_CLOCK_CANDIDATES) $(DELAY_BUFFER) \
	  $(BALANCE_ROUNDS) $(CTS_BUFFER_DISTANCE)

$(RESULTS_DIR)/7_cts.odb: $(RESULTS_DIR)/7_cts.stamp
	rm -f $@
	$(RUN_LAYOUT) $(CTS_SCRIPT) 2>&1 | tee $(LOG_DIR)/7_cts.log
	@test -s $@

# Timing repair behind the tree, at the slow and the fast corner
$(RESULTS_DIR)/8_repair.stamp: $(RESULTS_DIR)/7_cts.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/7_cts.odb flow/repair.tcl flow/checks.tcl flow/common.tcl $(SDC_FILE) $(GRADE_TCL) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) -- \
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_FREE_PORTS) $(DONT_USE_CELLS) $(MAX_WIRE_LENGTH) $(INPUT_HOLD_PAD) $(INPUT_HOLD_MAX) $(INPUT_HOLD_PORTS) $(BRANCH_HOLD_PORTS) $(BRANCH_HOLD_BUFFER) $(BRANCH_SETUP_ROOM) $(PORT_SLEW_LIMIT) $(PORT_SLEW_PORTS)

$(RESULTS_DIR)/8_repair.odb: $(RESULTS_DIR)/8_repair.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/8_repair.log
	@test -s $@

# Global routing and repair on its wires
$(RESULTS_DIR)/9_route_global.stamp: $(RESULTS_DIR)/8_repair.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/8_repair.odb flow/route_global.tcl flow/common.tcl $(SDC_FILE) $(GRADE_TCL) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) -- \
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) $(ROUTING_ADJUSTMENT) \
	  $(MAX_WIRE_LENGTH) $(EDGE_STRIP_WIDTH) $(TOP_CROSSING_LAYER) $(TOP_CROSSING_MARGIN) $(INPUT_HOLD_PAD) $(INPUT_HOLD_MAX) $(INPUT_HOLD_PORTS) $(BRANCH_HOLD_PORTS) $(BRANCH_HOLD_BUFFER) $(BRANCH_SETUP_ROOM) $(PORT_SLEW_LIMIT) $(PORT_SLEW_PORTS)

$(RESULTS_DIR)/9_route_global.odb: $(RESULTS_DIR)/9_route_global.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/route_global.tcl 2>&1 | tee $(LOG_DIR)/9_route_global.log
	@test -s $@

# Detailed routing
$(RESULTS_DIR)/10_route.stamp: $(RESULTS_DIR)/9_route_global.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/9_route_global.odb flow/route_detail.tcl $(ROUTE_HOOKS) flow/common.tcl $(SDC_FILE) $(GRADE_TCL) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) -- \
	  $(ROUTED_HOLD_MARGIN) $(DONT_USE_CELLS) $(INPUT_HOLD_PAD) $(INPUT_HOLD_MAX) $(INPUT_HOLD_PORTS) $(BRANCH_HOLD_PORTS) $(BRANCH_HOLD_BUFFER) $(BRANCH_SETUP_ROOM) $(PORT_SLEW_LIMIT) $(PORT_SLEW_PORTS)

$(RESULTS_DIR)/10_route.odb: $(RESULTS_DIR)/10_route.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/route_detail.tcl 2>&1 | tee $(LOG_DIR)/10_route.log
	@test -s $@

# Antennas, fill, the final database, DEF, netlist and parasitics
$(RESULTS_DIR)/final.stamp: $(RESULTS_DIR)/10_route.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/10_route.odb flow/finish.tcl flow/common.tcl $(SDC_FILE) $(GRADE_TCL) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) -- $(FILL_CELLS)

$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/final.stamp
	rm -f $@
	$(RUN_LAYOUT) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/final.log
	@test -s $@

# Layout, with the cells' and partitions' layouts merged by KLayout
$(RESULTS_DIR)/gds.stamp: $(RESULTS_DIR)/final.odb $(if $(PARTITIONS),partitions) FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/final.def flow/gds.py $(GDS_TECH) $(GDS_FILES) $(BLOCK_GDS) -- $(GDS_ALLOW_EMPTY)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/gds.stamp
	rm -f $@
	$(RUN_GDS) --def $(RESULTS_DIR)/final.def --tech $(GDS_TECH) --lef $(TECH_LEF) $(SC_LEF) $(LAYOUT_LEFS) \
	  --gds $(GDS_FILES) $(BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' $(if $(PARTITIONS),--blocks $(PARTITIONS)) \
	  --out $@ 2>&1 | tee $(LOG_DIR)/gds.log
	@test -s $@

# Abstract and timing views of a routed partition, one session for each corner, from the constraints
# without their driving cells
$(RESULTS_DIR)/views.stamp: $(RESULTS_DIR)/final.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef flow/views.tcl flow/common.tcl $(SDC_FILE) $(GRADE_TCL) -- \
	  $(TOP_CROSSING_LAYER)

$(RESULTS_DIR)/views/$(DESIGN).lef: $(RESULTS_DIR)/views.stamp
	rm -rf $(RESULTS_DIR)/views
	grep -v '^ *set_driving_cell ' $(SDC_FILE) > $(VIEW_SDC)
	VIEW_CORNER=slow $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_slow.log
	VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES) $(MACRO_LIBS)" $(RUN_LAYOUT) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/views_typical.log
	VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES) $(MACRO_LIBS)" $(RUN_LAYOUT) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/views_fast.log
	@test -s $@

# Equivalence of the globally placed netlist with the RTL of its stepping, scan held off
equivalence: $(RESULTS_DIR)/5_place_global.odb
	$(RUN_EQUIVALENCE) --top $(DESIGN) --netlist $(RESULTS_DIR)/5_place_global.v --stages $(RESULTS_DIR)/1_synth/stages \
	  --work $(RESULTS_DIR)/equivalence --lib $(SLOW_LIB_FILES) $(MACRO_LIBS) --clock $(CLOCKS) \
	  $(if $(BLACKBOXES),--blackbox $(BLACKBOXES)) $(if $(RTL_DEFINES),--define $(RTL_DEFINES)) -- $(RTL_FILES)

# Equivalence of a netlist (the synthesized one unless BASE_NETLIST names another) with another release's RTL,
# which the caller puts into BASE_RTL
BASE_NETLIST ?= $(SYNTH_NETLIST)
base_equivalence: $(SYNTH_NETLIST)
	test -d $(BASE_RTL)
	test -s $(BASE_NETLIST)
	$(RUN_EQUIVALENCE) --top $(DESIGN) --netlist $(BASE_NETLIST) --stages $(RESULTS_DIR)/1_synth/stages \
	  --work $(BASE_WORK) --lib $(SLOW_LIB_FILES) $(MACRO_LIBS) --clock $(CLOCKS) \
	  $(if $(BLACKBOXES),--blackbox $(BLACKBOXES)) -- $(sort $(wildcard $(BASE_RTL)/*/*.sv))

# Equivalence of an SRAM wrapper (WRAPPER_RTL, synthesized around the macro's model) with the release's
# wrapper (WRAPPER_RELEASE, module rm_sram_128x64_release) around the same model, scan held off. The model's
# memory of 8192 bits is built from registers on both sides.
MACRO_MODEL = tb/models/fakeregfile_128x64.sv
wrapper_equivalence:
	test -s $(WRAPPER_RELEASE)
	$(RUN_EQUIVALENCE) --top rm_sram_128x64 --golden-top rm_sram_128x64_release \
	  --candidate-rtl $(WRAPPER_RTL) $(MACRO_MODEL) --memory-bits 8192 --work $(WRAPPER_WORK) \
	  --lib $(SLOW_LIB_FILES) --clock clk -- $(WRAPPER_RELEASE) $(MACRO_MODEL)

# Floorplan and scan targets held against a placed layout (the detailed one unless CHECK_STAGE names another)
CHECK_STAGE ?= 6_place_detail
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --plan $(PLAN_JSON) --lef $(SC_LEF) $(LAYOUT_LEFS) \
  --top-layer $(MAX_ROUTING_LAYER) --supply-layer $(SUPPLY_PIN_LAYER) --chains '$(SCAN_CHAINS)' \
  --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) --utilization-waiver '$(UTILIZATION_WAIVER)'
check: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	$(CHECK_FLOORPLAN) --def $(RESULTS_DIR)/$(CHECK_STAGE).def $(if $(filter 6_%,$(CHECK_STAGE)),--legalized)

# The same check must fail on a layout with one macro turned by 90 degrees
check_bad: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	sed -E '0,/ $(CHECK_BAD_MASTER) \+ (FIXED|FIRM|PLACED) (\( -?[0-9]+ -?[0-9]+ \)) [NSEWF]+ ;/s// $(CHECK_BAD_MASTER) + \1 \2 W ;/' \
	  $(RESULTS_DIR)/$(CHECK_STAGE).def > $(RESULTS_DIR)/bad.def
	! cmp -s $(RESULTS_DIR)/$(CHECK_STAGE).def $(RESULTS_DIR)/bad.def
	if $(CHECK_FLOORPLAN) --def $(RESULTS_DIR)/bad.def; then echo "check_bad: the check passed a bad layout"; exit 1; \
	  else echo "check_bad: the check failed on the bad layout, as it must"; fi

# Picture of the placed level
$(RESULTS_DIR)/6_place_detail.png: $(RESULTS_DIR)/6_place_detail.odb
	PICTURE_DEF=$(RESULTS_DIR)/6_place_detail.def PICTURE_FILE=$@ PICTURE_PIXELS=$(or $(PICTURE_WIDTH),1400) $(RUN_VIEWER) flow/picture.tcl

# Pictures of a later stage, and of its clock nets alone
$(RESULTS_DIR)/final.png: $(RESULTS_DIR)/final.odb
	PICTURE_DEF=$(RESULTS_DIR)/final.def PICTURE_FILE=$@ PICTURE_PIXELS=$(or $(PICTURE_WIDTH),1400) $(RUN_VIEWER) flow/picture.tcl

$(RESULTS_DIR)/%.clock.png: $(RESULTS_DIR)/%.odb
	PICTURE_DEF=$(RESULTS_DIR)/$*.def PICTURE_FILE=$@ PICTURE_PIXELS=$(or $(PICTURE_WIDTH),1400) $(RUN_VIEWER) flow/picture_clock.tcl

FORCE:

# Run a script of one's own in the stages' settings, such as a look at a saved stage
script:
	$(RUN_LAYOUT) $(SCRIPT)
