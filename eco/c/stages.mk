# C-stepping metal-only change of the top

include tools/tools.mk
include flow/common.mk
include flow/ratematch_top.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
PYTHON ?= python3
STAMP = $(PYTHON) flow/stamp.py

# The B layout that the change starts from, with the partitions' B views, and what brings them up to date
B_DIR ?= build/eco
B_TOP_DEF = $(B_DIR)/ratematch_top/final.def
B_BUILD ?= $(MAKE) -f eco/stages.mk LEVEL=ratematch_top eco gds
C_DIR = build/eco/ratematch_top_c
C_WORK = $(C_DIR)/work
C_LOGS = $(C_DIR)/logs
C_REPORTS = $(C_DIR)/reports
C_SCRIPTS = eco/c/layout.py
C_SDC = eco/ratematch_top_b.sdc
A_SDC = constraints/ratematch_top.sdc

# B targets, which C keeps
DATA_SLEW_LIMIT = 90

# Layers of the rerouted nets: below the frozen M7, M4 at the top, where the prototype on release 1.4 routed
# clean with the slew and slack of M6, and M2 at the bottom. M1 on a spare group's tie net crossed two cell
# pins at another width than their V0 on release 1.8's B top (rule V0.M1.AUX.3, found only by the sign-off
# DRC), while from M2 up the NAND2 and NOR2 spares of one group can leave an end-of-line violation on M2
# between the nets at their pins (release 1.7's B top at commit 4518cb1, and release 1.9's). The nets of
# such a violation are routed again from C_LOW_LAYER, with every other net held.
C_BOTTOM_LAYER = M2
C_LOW_LAYER = M1
C_TOP_LAYER = M4

# Libraries of both corners and the partitions' B views
B_BLOCK_LEFS = $(foreach part,$(PARTITIONS),$(B_DIR)/$(part)/views/$(part).lef)
B_BLOCK_LIBS = $(foreach part,$(PARTITIONS),$(B_DIR)/$(part)/views/$(part)_slow.lib)
B_BLOCK_FAST_LIBS = $(foreach part,$(PARTITIONS),$(B_DIR)/$(part)/views/$(part)_fast.lib)
B_BLOCK_GDS = $(foreach part,$(PARTITIONS),$(B_DIR)/$(part)/final.gds)
CHANGE_LIBS = $(SLOW_LIB_FILES)
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
CUT_RESISTANCE = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
LAYOUT_ENV = FLOW_DIR=flow DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" \
  LAYOUT_LEFS="$(ADDITIONAL_LEFS) $(B_BLOCK_LEFS)" LIB_FILES="$(SLOW_LIB_FILES) $(B_BLOCK_LIBS)" \
  FAST_CORNER_LIBS="$(FAST_LIB_FILES) $(B_BLOCK_FAST_LIBS)" SDC_FILE=$(C_SDC) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
  PHYSICAL_CELLS="$(PHYSICAL_CELLS)" ECO_DIR=$(C_DIR) ECO_REPORTS=$(C_REPORTS) REPORTS_DIR=$(C_REPORTS) \
  RUN_EXTRACTION="$(RUN_EXTRACTION)" EXTRACTION_RULES=$(EXTRACTION_RULES) CUT_RESISTANCE="$(CUT_RESISTANCE)" \
  ECO_C_NETS=$(C_WORK)/nets.txt ECO_C_REPORTS=$(C_REPORTS) ECO_C_BOTTOM_LAYER=$(C_BOTTOM_LAYER) \
  ECO_C_LOW_LAYER=$(C_LOW_LAYER) ECO_C_TOP_LAYER=$(C_TOP_LAYER) DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT)

.DELETE_ON_ERROR:
.PHONY: b_database change route final gds compare compare_bad new_paths new_paths_fast new_paths_bad
.PHONY: new_paths_fast_bad picture FORCE

$(C_WORK) $(C_LOGS) $(C_REPORTS):
	mkdir -p $@

# Bring the B layout up to date through its own stages
b_database:
	$(B_BUILD)

# Derive the change on the B layout, choose its spares and connect them
$(C_WORK)/change.stamp: $(if $(B_BUILD),b_database) FORCE | $(C_WORK) $(C_LOGS) $(C_REPORTS)
	@$(STAMP) $@ $(B_TOP_DEF) eco/c/change.py $(C_SCRIPTS) $(CHANGE_LIBS)

$(C_WORK)/patched.def: $(C_WORK)/change.stamp
	$(PYTHON) eco/c/change.py --def $(B_TOP_DEF) --liberty $(CHANGE_LIBS) --patched $@ --nets $(C_WORK)/nets.txt \
	  --record $(C_REPORTS)/change.json 2>&1 | tee $(C_LOGS)/change.log

change: $(C_WORK)/patched.def

# Route the changed nets with every other wire held, in a scratch session
$(C_WORK)/route.stamp: $(C_WORK)/patched.def FORCE
	@$(STAMP) $@ $(C_WORK)/patched.def $(C_WORK)/nets.txt eco/c/route.tcl $(B_BLOCK_LEFS) -- $(C_BOTTOM_LAYER) \
	  $(C_LOW_LAYER) $(C_TOP_LAYER)

$(C_WORK)/routed.def: $(C_WORK)/route.stamp
	rm -f $@ $(C_WORK)/routed_low.def $(C_WORK)/low_nets.txt
	$(LAYOUT_ENV) ECO_C_PATCHED=$(C_WORK)/patched.def ECO_C_ROUTED=$@ ECO_C_ROUTED_LOW=$(C_WORK)/routed_low.def \
	  ECO_C_LOW_NETS=$(C_WORK)/low_nets.txt $(RUN_LAYOUT) eco/c/route.tcl 2>&1 | tee $(C_LOGS)/route.log
	@test -s $@ && test -s $(C_WORK)/routed_low.def && test -e $(C_WORK)/low_nets.txt

route: $(C_WORK)/routed.def

# Splice the new wiring into the patched layout, then the second route's nets
$(C_DIR)/final.def: $(C_WORK)/routed.def eco/c/splice.py $(C_SCRIPTS)
	$(PYTHON) eco/c/splice.py --patched $(C_WORK)/patched.def --routed $(C_WORK)/routed.def --nets $(C_WORK)/nets.txt \
	  --out $(C_WORK)/spliced.def 2>&1 | tee $(C_LOGS)/splice.log
	$(PYTHON) eco/c/splice.py --patched $(C_WORK)/spliced.def --routed $(C_WORK)/routed_low.def \
	  --nets $(C_WORK)/low_nets.txt --out $@ 2>&1 | tee -a $(C_LOGS)/splice.log

# Database, netlist, parasitics and timing of the C layout
$(C_DIR)/final.stamp: $(C_DIR)/final.def FORCE
	@$(STAMP) $@ $(C_DIR)/final.def eco/c/final.tcl eco/extract.tcl flow/common.tcl $(C_SDC) $(A_SDC) \
	  $(B_BLOCK_LEFS) $(B_BLOCK_LIBS) $(B_BLOCK_FAST_LIBS) $(EXTRACTION_RULES) -- $(CUT_RESISTANCE) $(PHYSICAL_CELLS)

C_REGISTER = u_handshake.response_rdata\[5\]*
$(C_DIR)/final.odb: $(C_DIR)/final.stamp
	rm -f $@
	$(LAYOUT_ENV) ECO_C_REGISTER='$(C_REGISTER)' $(RUN_LAYOUT) eco/c/final.tcl 2>&1 \
	  | tee $(C_LOGS)/final.log
	@test -s $@

final: $(C_DIR)/final.odb

# Layout of the C stepping, with the cells' and the partitions' B layouts merged
$(C_DIR)/gds.stamp: $(C_DIR)/final.def FORCE
	@$(STAMP) $@ $(C_DIR)/final.def flow/gds.py $(GDS_TECH) $(GDS_FILES) $(B_BLOCK_GDS) -- $(GDS_ALLOW_EMPTY)

$(C_DIR)/final.gds: $(C_DIR)/gds.stamp
	rm -f $@
	$(RUN_GDS) --def $(C_DIR)/final.def --tech $(GDS_TECH) --lef $(TECH_LEF) $(SC_LEF) $(B_BLOCK_LEFS) \
	  --gds $(GDS_FILES) $(B_BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --blocks $(PARTITIONS) \
	  --out $@ 2>&1 | tee $(C_LOGS)/gds.log
	@test -s $@

gds: $(C_DIR)/final.gds

# Nets and layers that differ from B; any net outside the change fails
C_COMPARE = $(PYTHON) eco/c/compare.py --start $(B_TOP_DEF) --change $(C_REPORTS)/change.json --tech-lef $(TECH_LEF)
compare: $(C_DIR)/final.def
	$(C_COMPARE) --final $(C_DIR)/final.def --report $(C_REPORTS)/compare.txt

# The comparison must fail on a copy of the C layout in which one held net's first wire moves by one track
COMPARE_BAD = build/eco_runs/compare_bad/ratematch_top_c
compare_bad: $(C_DIR)/final.def
	mkdir -p $(COMPARE_BAD)
	awk '/^NETS / { nets = 1 } nets && !done && $$1 == "+" && $$2 == "ROUTED" && $$4 == "(" { $$5 += 36; done = 1 } \
	  { print }' $(C_DIR)/final.def > $(COMPARE_BAD)/final.def
	! cmp -s $(C_DIR)/final.def $(COMPARE_BAD)/final.def
	if $(C_COMPARE) --final $(COMPARE_BAD)/final.def --report $(COMPARE_BAD)/compare.txt 2>&1 \
	  | tee $(COMPARE_BAD)/compare.log; then echo "compare_bad: the comparison passed a bad layout"; exit 1; fi
	grep -q 'FAIL net .* changed outside the change' $(COMPARE_BAD)/compare.log
	@echo "compare_bad: the comparison failed on the bad layout, as it must"

# The new paths timed again at each speed grade: the 1.0 GHz grade's outputs keep their names and the
# 1.1 GHz grade's end in _fast. $(1) is the period in ps, $(2) the outputs' stem and $(3) the parasitics.
PERIOD_PS = 1000
FAST_PERIOD_PS = 909
C_CHECKS = build/eco_runs/checks
new_paths_check = mkdir -p $(dir $(2)) && $(LAYOUT_ENV) CORE_PERIOD=$(1) ECO_C_REGISTER='$(C_REGISTER)' \
  NEW_PATHS_LAYOUT=$(C_DIR)/final.odb NEW_PATHS_SPEF=$(3) NEW_PATHS_REPORT=$(2).txt $(RUN_LAYOUT) eco/c/new_paths.tcl \
  2>&1 | tee $(2).log

new_paths:
	$(call new_paths_check,$(PERIOD_PS),$(C_CHECKS)/new_paths_c,$(C_DIR)/final.spef)

new_paths_fast:
	$(call new_paths_check,$(FAST_PERIOD_PS),$(C_CHECKS)/new_paths_c_fast,$(C_DIR)/final.spef)

# The new paths must fail on the C top's parasitics with every capacitance twenty times larger
NEW_PATHS_BAD = $(C_CHECKS)/bad/new_paths_c$(if $(findstring fast,$@),_fast)
bad_period = $(if $(findstring fast,$@),$(FAST_PERIOD_PS),$(PERIOD_PS))
new_paths_bad new_paths_fast_bad:
	mkdir -p $(NEW_PATHS_BAD)
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF *= 20 } { print }' \
	  $(C_DIR)/final.spef > $(NEW_PATHS_BAD)/final.spef
	if $(call new_paths_check,$(bad_period),$(NEW_PATHS_BAD)/new_paths,$(NEW_PATHS_BAD)/final.spef); then \
	  echo "$@: the check passed the doctored parasitics"; exit 1; fi
	grep -q '^new_paths: slow setup .* -> FAIL' $(NEW_PATHS_BAD)/new_paths.log
	@echo "$@: the check failed on the doctored parasitics, as it must"

# Picture of the top with the rerouted nets and their cells highlighted, for the run record
PICTURE_FILE = $(C_DIR)/change.png
$(PICTURE_FILE): $(C_DIR)/final.def eco/c/picture.tcl eco/c/picture_change.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" LAYOUT_LEFS="$(B_BLOCK_LEFS)" PICTURE_DEF=$(C_DIR)/final.def \
	  PICTURE_NETS=$(C_WORK)/nets.txt PICTURE_FILE=$@ $(RUN_VIEWER) eco/c/picture.tcl 2>&1 | tee $(C_LOGS)/picture.log
	@test -s $@

picture: $(PICTURE_FILE)

FORCE:
