# B-stepping ECO stages of one level

include tools/tools.mk
include flow/common.mk
include flow/$(LEVEL).mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
PYTHON ?= python3
STAMP = $(PYTHON) flow/stamp.py
A_DIR = build/flow/$(DESIGN)
ECO_DIR = build/eco/$(DESIGN)
ECO_LOGS = $(ECO_DIR)/logs
ECO_REPORTS = $(ECO_DIR)/reports
A_SDC = constraints/$(DESIGN).sdc
B_SDC = eco/$(DESIGN)_b.sdc
ECO_SCRIPTS = eco/eco.tcl eco/extract.tcl flow/common.tcl $(ROUTE_HOOKS)
MODES = func shift

# B-stepping targets
HOLD_UNCERTAINTY = 10
DATA_SLEW_LIMIT = 90
ECO_HOLD_MARGIN = 6
ECO_SLEW_MARGIN = 5
ECO_SETUP_MARGIN = 10
ECO_SHARE_LIMIT = 3
ECO_ROUNDS = 3

# Extraction of the ECO's layouts, as sign-off runs it: the platform's rules, and the via resistances of the
# platform's RC settings in ohms
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
CUT_RESISTANCE = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# The top's ECO holds the nets that partition pins drive, so the output partition's ECO repairs its mapper
# pins against the top's wires on them: up to 9.9 fF in sign-off's extraction of release 1.1's top, with a
# repeater's input pin, 11 fF
ECO_PORT_LOAD = $(if $(filter ratematch_output,$(DESIGN)),11)
ECO_PORT_LOAD_PORTS = m_axis_*

# The partitions' B views and layouts stand in for their A ones at the top
B_BLOCK_LEFS = $(foreach part,$(PARTITIONS),build/eco/$(part)/views/$(part).lef)
B_BLOCK_LIBS = $(foreach part,$(PARTITIONS),build/eco/$(part)/views/$(part)_slow.lib)
B_BLOCK_FAST_LIBS = $(foreach part,$(PARTITIONS),build/eco/$(part)/views/$(part)_fast.lib)
B_BLOCK_GDS = $(foreach part,$(PARTITIONS),build/eco/$(part)/final.gds)

# Settings of the layout sessions, the B side unless ECO_SIDE=a
ECO_SIDE ?= b
side_lefs = $(ADDITIONAL_LEFS) $(if $(filter a,$(ECO_SIDE)),$(BLOCK_LEFS),$(B_BLOCK_LEFS))
side_libs = $(SLOW_LIB_FILES) $(MACRO_LIBS) $(if $(filter a,$(ECO_SIDE)),$(BLOCK_LIBS),$(B_BLOCK_LIBS))
side_fast_libs = $(FAST_LIB_FILES) $(MACRO_LIBS) $(if $(filter a,$(ECO_SIDE)),$(BLOCK_FAST_LIBS),$(B_BLOCK_FAST_LIBS))
LAYOUT_ENV = FLOW_DIR=flow DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" \
  LAYOUT_LEFS="$(side_lefs)" LIB_FILES="$(side_libs)" FAST_CORNER_LIBS="$(side_fast_libs)" \
  BLOCK_LIBS="$(if $(PARTITIONS),$(if $(filter a,$(ECO_SIDE)),$(BLOCK_LIBS),$(B_BLOCK_LIBS)))" \
  SDC_FILE=$(B_SDC) ECO_SIDE=$(ECO_SIDE) CLOCK_PORT=$(CLOCK_PORT) CLOCK_CELL_PATTERN='$(CLOCK_CELL_PATTERN)' \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FILL_CELLS="$(FILL_CELLS)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)" THREADS=$(THREADS) ECO_DIR=$(ECO_DIR) \
  ECO_REPORTS=$(ECO_REPORTS) REPORTS_DIR=$(ECO_REPORTS) HOLD_UNCERTAINTY=$(HOLD_UNCERTAINTY) \
  DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_ROUNDS=$(ECO_ROUNDS) RUN_EXTRACTION="$(RUN_EXTRACTION)" EXTRACTION_RULES=$(EXTRACTION_RULES) \
  CUT_RESISTANCE="$(CUT_RESISTANCE)" ECO_PORT_LOAD="$(ECO_PORT_LOAD)" ECO_PORT_LOAD_PORTS="$(ECO_PORT_LOAD_PORTS)" \
  INPUT_HOLD_PAD="$(INPUT_HOLD_PAD)" INPUT_HOLD_MAX="$(INPUT_HOLD_MAX)" INPUT_HOLD_PORTS="$(INPUT_HOLD_PORTS)" \
  BRANCH_HOLD_PORTS="$(BRANCH_HOLD_PORTS)" BRANCH_HOLD_BUFFER=$(BRANCH_HOLD_BUFFER) BRANCH_SETUP_ROOM=$(BRANCH_SETUP_ROOM) \
  BRANCH_SWAP_BUFFER=$(ECO_BRANCH_SWAP_BUFFER) BRANCH_SWAP_ROOM=$(ECO_BRANCH_SWAP_ROOM)

.PHONY: a_database partitions measure eco views gds compare compare_bad equivalence slew_compare FORCE

$(ECO_DIR) $(ECO_LOGS) $(ECO_REPORTS):
	mkdir -p $@

# Bring the A-stepping database up to date through its own stages
a_database:
	$(MAKE) -f flow/stages.mk LEVEL=$(DESIGN) final

# Slew and hold under the B targets, in both modes: the A database (ECO_SIDE=a) or the B one
measure_layout = $(if $(filter a,$(ECO_SIDE)),$(A_DIR),$(ECO_DIR))
measure: | $(ECO_REPORTS)
	$(foreach mode,$(MODES),$(LAYOUT_ENV) SIGNOFF_MODE=$(mode) \
	  ECO_LAYOUT=$(measure_layout)/final.$(if $(PARTITIONS),def,odb) ECO_SPEF=$(measure_layout)/final.spef \
	  ECO_REPORT=$(ECO_REPORTS)/measure_$(ECO_SIDE)_$(mode).txt $(RUN_LAYOUT) eco/report.tcl 2>&1 \
	  | tee $(ECO_LOGS)/measure_$(ECO_SIDE)_$(mode).log &&) true

# The ECO: the A database, repaired for the B targets, routed, filled and extracted
eco_layout = $(A_DIR)/final.$(if $(PARTITIONS),def,odb)
$(ECO_DIR)/eco.stamp: a_database $(if $(PARTITIONS),partitions) FORCE | $(ECO_DIR) $(ECO_LOGS) $(ECO_REPORTS)
	@$(STAMP) $@ $(eco_layout) $(ECO_SCRIPTS) $(A_SDC) $(B_SDC) constraints/grade.tcl $(EXTRACTION_RULES) \
	  $(if $(PARTITIONS),$(B_BLOCK_LEFS) $(B_BLOCK_LIBS) $(B_BLOCK_FAST_LIBS)) -- $(HOLD_UNCERTAINTY) $(DATA_SLEW_LIMIT) \
	  $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS) $(DONT_USE_CELLS) $(FILL_CELLS) $(CUT_RESISTANCE) $(CORE_PERIOD) \
	  $(ECO_PORT_LOAD) $(ECO_PORT_LOAD_PORTS) $(INPUT_HOLD_PAD) $(INPUT_HOLD_MAX) $(INPUT_HOLD_PORTS) $(BRANCH_HOLD_PORTS) \
	  $(BRANCH_HOLD_BUFFER) $(BRANCH_SETUP_ROOM) $(ECO_BRANCH_SWAP_BUFFER) $(ECO_BRANCH_SWAP_ROOM)

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	rm -f $@
	$(LAYOUT_ENV) ECO_LAYOUT=$(eco_layout) $(RUN_LAYOUT) eco/eco.tcl 2>&1 \
	  | tee $(ECO_LOGS)/eco.log
	@test -s $@

eco: $(ECO_DIR)/final.odb

# The partitions' B views and layouts, for the top
partitions:
	$(foreach part,$(PARTITIONS),$(MAKE) -f eco/stages.mk LEVEL=$(part) views gds &&) true

# Layout of the B stepping, with the cells' and the partitions' B layouts merged
$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb $(if $(PARTITIONS),partitions) FORCE
	@$(STAMP) $@ $(ECO_DIR)/final.def flow/gds.py $(GDS_TECH) $(GDS_FILES) $(B_BLOCK_GDS) -- $(GDS_ALLOW_EMPTY)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	rm -f $@
	$(RUN_GDS) --def $(ECO_DIR)/final.def --tech $(GDS_TECH) --lef $(TECH_LEF) $(SC_LEF) $(side_lefs) \
	  --gds $(GDS_FILES) $(B_BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' $(if $(PARTITIONS),--blocks $(PARTITIONS)) \
	  --out $@ 2>&1 | tee $(ECO_LOGS)/gds.log
	@test -s $@

gds: $(ECO_DIR)/final.gds

# Abstract and timing views of a B partition, one session for each corner, from the B constraints without
# their driving cells
VIEW_SDC = $(ECO_DIR)/views.sdc
view_libs_slow = $(side_libs)
view_libs_typical = $(TYPICAL_LIB_FILES) $(MACRO_LIBS)
view_libs_fast = $(side_fast_libs)
$(ECO_DIR)/views.stamp: $(ECO_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/views.tcl flow/common.tcl $(A_SDC) $(B_SDC) constraints/grade.tcl -- \
	  $(TOP_CROSSING_LAYER)

$(ECO_DIR)/views/$(DESIGN).lef: $(ECO_DIR)/views.stamp
	rm -rf $(ECO_DIR)/views
	{ grep -v '^ *set_driving_cell ' $(A_SDC); grep -v '^source constraints/' $(B_SDC); } > $(VIEW_SDC)
	$(foreach corner,slow typical fast,VIEW_CORNER=$(corner) RESULTS_DIR=$(ECO_DIR) VIEW_SDC=$(VIEW_SDC) \
	  TOP_CROSSING_LAYER=$(TOP_CROSSING_LAYER) $(LAYOUT_ENV) \
	  LIB_FILES="$(view_libs_$(corner))" $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$(corner).log &&) true
	@test -s $@

views: $(ECO_DIR)/views/$(DESIGN).lef

# Equivalence of the B netlist with the A and B RTL, scan held off, with the A synthesis stages as hints
equivalence: $(ECO_DIR)/final.odb
	$(RUN_EQUIVALENCE) --top $(DESIGN) --netlist $(ECO_DIR)/final.v --stages $(A_DIR)/1_synth/stages \
	  --work $(ECO_DIR)/equivalence --lib $(SLOW_LIB_FILES) $(MACRO_LIBS) --clock $(CLOCKS) \
	  $(if $(BLACKBOXES),--blackbox $(BLACKBOXES)) $(if $(RTL_DEFINES),--define $(RTL_DEFINES)) -- $(RTL_FILES) 2>&1 \
	  | tee $(ECO_LOGS)/equivalence.log

# Cells added, moved, resized and re-Vt'd against the A layout, with the frozen cells held in place
COMPARE_LEFS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
  $(ADDITIONAL_LEFS) $(B_BLOCK_LEFS)
ECO_COMPARE = $(PYTHON) scripts/eco_compare.py --level $(DESIGN) --lef $(COMPARE_LEFS) --clock-ports $(CLOCKS) \
  --limit $(ECO_SHARE_LIMIT)
compare: $(ECO_DIR)/final.odb
	$(ECO_COMPARE) --start $(A_DIR)/final.def --eco $(ECO_DIR)/final.def 2>&1 | tee $(ECO_REPORTS)/compare.txt

# Data slews of the B layout from the ECO's own parasitics against sign-off's, pin by pin, in both modes
SIGNOFF_SPEF ?= build/signoff/$(DESIGN)_b/parasitics/SS.spef
SLEW_DIR = $(ECO_DIR)/slews
slew_compare: | $(ECO_LOGS)
	mkdir -p $(SLEW_DIR)
	$(foreach mode,$(MODES),$(foreach side,own signoff,$(LAYOUT_ENV) SIGNOFF_MODE=$(mode) \
	  ECO_LAYOUT=$(ECO_DIR)/final.$(if $(PARTITIONS),def,odb) \
	  ECO_SPEF=$(if $(filter own,$(side)),$(ECO_DIR)/final.spef,$(SIGNOFF_SPEF)) \
	  SLEW_TABLE=$(SLEW_DIR)/$(side)_$(mode).tsv $(RUN_LAYOUT) eco/slews.tcl 2>&1 \
	  | tee $(ECO_LOGS)/slews_$(side)_$(mode).log &&)) true
	$(foreach mode,$(MODES),$(PYTHON) eco/slew_compare.py --name "$(DESIGN) $(mode)" --limit $(DATA_SLEW_LIMIT) \
	  --own $(SLEW_DIR)/own_$(mode).tsv --signoff $(SLEW_DIR)/signoff_$(mode).tsv 2>&1 \
	  | tee $(ECO_REPORTS)/slew_compare_$(mode).txt &&) true

# The comparison must fail on a copy of the B layout with one flip-flop moved by one site
COMPARE_BAD = build/eco_runs/compare_bad/$(DESIGN)
compare_bad: $(ECO_DIR)/final.odb
	mkdir -p $(COMPARE_BAD)
	awk '!done && $$1 == "-" && $$3 ~ /^SDFH/ && $$5 == "PLACED" { $$7 += 54; done = 1 } { print }' \
	  $(ECO_DIR)/final.def > $(COMPARE_BAD)/final.def
	! cmp -s $(ECO_DIR)/final.def $(COMPARE_BAD)/final.def
	if $(ECO_COMPARE) --start $(A_DIR)/final.def --eco $(COMPARE_BAD)/final.def 2>&1 \
	  | tee $(COMPARE_BAD)/compare.log; then echo "compare_bad: the comparison passed a bad layout"; exit 1; fi
	grep -q 'register .* moved from' $(COMPARE_BAD)/compare.log
	@echo "compare_bad: the comparison failed on the bad layout, as it must"

FORCE:
