# Own checks of the routed levels

include tools/tools.mk
include flow/common.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
PYTHON ?= python3
FLOW_RESULTS = build/flow
CHECKS_DIR = build/checks
BAD_DIR = $(CHECKS_DIR)/bad
TOP_LEVEL = ratematch_top
PARTITION_LEVELS = ratematch_lane ratematch_output

# Specification limits
INSERTION_LIMIT_PS = 595
SKEW_LIMIT_PS = 100
CLOCK_SLEW_LIMIT_PS = 80
SLVT_LIMIT_PCT = 25
HOLD_BUFFER_LIMIT_PCT = 8
UTILIZATION_TARGETS = ratematch_lane=52 ratematch_output=58
CHANNEL_LIMIT_UM = 12

# Starting utilization is read from the floorplan with the scan flip-flops in, and may stray from its target
# by as much as the floorplan check allows the plan
UTILIZATION_STAGE = 3_scan
UTILIZATION_BAND = 3

# Speed grades by their core period in ps. A check that times runs at both: the 1.1 GHz grade's target ends in
# -fast and its outputs in _fast, and the 1.0 GHz grade's keep their names.
PERIOD_PS = 1000
FAST_PERIOD_PS = 909
grade_period = $(if $(findstring -fast,$@),$(FAST_PERIOD_PS),$(PERIOD_PS))
grade_suffix = $(if $(findstring -fast,$@),_fast)

# Timing sessions: the flow's libraries of each corner, with the register file's
SESSIONS = $(PYTHON) scripts/sessions.py --run '$(RUN_TIMING)' --top $(TOP_LEVEL) --partitions $(PARTITION_LEVELS) \
  --slow-libs $(SLOW_LIB_FILES) $(MACRO_LIB) --fast-libs $(FAST_LIB_FILES) $(MACRO_LIB)
CLOCK_LIMITS = --set CORE_CLOCK=clk INSERTION_LIMIT=$(INSERTION_LIMIT_PS) SKEW_LIMIT=$(SKEW_LIMIT_PS) \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS)

# Spare groups: every cell within 25 um of a whole group, spares 1% to 2% of the placed cells
SPARE_REACH_UM = 25
SPARE_SHARE_PCT = 1 2
ECO_RESULTS = build/eco

# Layout checks: cells of every threshold flavour, the register file and the partitions' abstracts
CELL_LEFS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) $(MACRO_LEF)
layout_lefs = $(CELL_LEFS) $(foreach level,$(PARTITION_LEVELS),$(1)/$(level)/views/$(level).lef)
CELL_MIX = $(PYTHON) scripts/cell_mix.py --slvt-limit $(SLVT_LIMIT_PCT) --hold-limit $(HOLD_BUFFER_LIMIT_PCT)
OUTLINE = $(PYTHON) scripts/outline.py --partitions $(UTILIZATION_TARGETS) --stage $(UTILIZATION_STAGE) \
  --band $(UTILIZATION_BAND) --top $(TOP_LEVEL) --channel-limit $(CHANNEL_LIMIT_UM)

# A doctored copy of the results: links to every file of the levels, so that one file can be replaced
bad_copy = rm -rf $(BAD_DIR)/$(1) && mkdir -p $(BAD_DIR)/$(1)/flow && \
  cp -rs $(foreach level,$(PARTITION_LEVELS) $(TOP_LEVEL),$(abspath $(FLOW_RESULTS)/$(level))) $(BAD_DIR)/$(1)/flow/

# Each bad run must fail, and on the verdicts that the doctoring aims at
run_bad = if $(2) 2>&1 | tee $(BAD_DIR)/$(1).log; then echo "$(1): the check passed a doctored input"; exit 1; fi
require = grep -q -E '$(strip $(2))' $(BAD_DIR)/$(1).log || \
  { echo "$(1): no '$(strip $(2))' among its verdicts"; exit 1; }

.PHONY: flat-timing flat-timing-fast clock-tree cell-mix outline flat-timing-bad flat-timing-fast-bad clock-tree-bad
.PHONY: cell-mix-bad outline-bad
.PHONY: spares spares-b spares-bad spares-open-bad spares-placed

flat-timing flat-timing-fast:
	mkdir -p $(CHECKS_DIR)
	$(SESSIONS) --period $(grade_period) --script scripts/flat_timing.tcl --flow $(FLOW_RESULTS) --scopes flat \
	  --out $(CHECKS_DIR)/flat_timing$(grade_suffix) 2>&1 | tee $(CHECKS_DIR)/flat_timing$(grade_suffix).log

clock-tree:
	mkdir -p $(CHECKS_DIR)
	$(SESSIONS) --script scripts/clock_tree.tcl --flow $(FLOW_RESULTS) --scopes $(PARTITION_LEVELS) $(TOP_LEVEL) flat \
	  --out $(CHECKS_DIR)/clock_tree $(CLOCK_LIMITS) 2>&1 | tee $(CHECKS_DIR)/clock_tree.log

cell-mix:
	mkdir -p $(CHECKS_DIR)
	$(CELL_MIX) --flow $(FLOW_RESULTS) --levels $(PARTITION_LEVELS) $(TOP_LEVEL) \
	  --lef $(call layout_lefs,$(FLOW_RESULTS)) 2>&1 | tee $(CHECKS_DIR)/cell_mix.log

outline:
	mkdir -p $(CHECKS_DIR)
	$(OUTLINE) --flow $(FLOW_RESULTS) --lef $(call layout_lefs,$(FLOW_RESULTS)) 2>&1 | tee $(CHECKS_DIR)/outline.log

# Spare groups of the final layouts, unmoved since detailed placement; those of the B layouts, unmoved since A
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --reach $(SPARE_REACH_UM) --share $(SPARE_SHARE_PCT)
spare_group = --group '$(if $(filter ratematch_top,$(1)),$(SPARE_GROUP_TOP),$(SPARE_GROUP_PARTITION))'
SPARE_LEFS = --lef $(call layout_lefs,$(FLOW_RESULTS))
spares:
	mkdir -p $(CHECKS_DIR)
	{ status=0; \
	  $(foreach level,$(PARTITION_LEVELS) $(TOP_LEVEL),$(CHECK_SPARES) $(SPARE_LEFS) --level $(level) $(call spare_group,$(level)) \
	    --def $(FLOW_RESULTS)/$(level)/final.def --reference $(FLOW_RESULTS)/$(level)/6_place_detail.def || status=1;) \
	  exit $$status; } 2>&1 | tee $(CHECKS_DIR)/spares.log

spares-b:
	mkdir -p $(CHECKS_DIR)
	{ status=0; \
	  $(foreach level,$(PARTITION_LEVELS) $(TOP_LEVEL),$(CHECK_SPARES) $(SPARE_LEFS) --level $(level) $(call spare_group,$(level)) \
	    --def $(ECO_RESULTS)/$(level)/final.def --reference $(FLOW_RESULTS)/$(level)/final.def || status=1;) \
	  exit $$status; } 2>&1 | tee $(CHECKS_DIR)/spares_b.log

# Spare groups of the lane as globally placed, which needs no partition's views
spares-placed:
	$(CHECK_SPARES) --lef $(CELL_LEFS) --level ratematch_lane $(call spare_group,ratematch_lane) \
	  --def $(FLOW_RESULTS)/ratematch_lane/5_place_global.def

# Spare groups of a lane with every group of an even tile column taken out
spares-bad:
	mkdir -p $(BAD_DIR)
	awk '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" { inside = 0 } \
	  NR == FNR { removed += inside && $$1 == "-" && $$2 ~ /^spare_[0-9]*[02468]_[0-9]+_/; next } \
	  $$1 == "COMPONENTS" { $$2 -= removed } inside && $$1 == "-" && $$2 ~ /^spare_[0-9]*[02468]_[0-9]+_/ { next } \
	  { print }' \
	  $(FLOW_RESULTS)/ratematch_lane/final.def $(FLOW_RESULTS)/ratematch_lane/final.def > $(BAD_DIR)/spares.def
	! cmp -s $(FLOW_RESULTS)/ratematch_lane/final.def $(BAD_DIR)/spares.def
	@$(call run_bad,spares,$(CHECK_SPARES) $(SPARE_LEFS) --level ratematch_lane $(call spare_group,ratematch_lane) --def $(BAD_DIR)/spares.def)
	@$(call require,spares,FAIL ratematch_lane cell .* from the nearest whole group)
	@echo "$@: the check failed on the doctored input, as it must"
	$(MAKE) -f scripts/checks.mk spares-open-bad

# Spare groups of a lane with one input of one spare taken off its tie net
spares-open-bad:
	mkdir -p $(BAD_DIR)
	sed -E '0,/ \( spare_0_0_nand0 B \)/s///' $(FLOW_RESULTS)/ratematch_lane/final.def > $(BAD_DIR)/spares_open.def
	! cmp -s $(FLOW_RESULTS)/ratematch_lane/final.def $(BAD_DIR)/spares_open.def
	@$(call run_bad,spares_open,$(CHECK_SPARES) $(SPARE_LEFS) --level ratematch_lane $(call spare_group,ratematch_lane) --def $(BAD_DIR)/spares_open.def)
	@$(call require,spares_open,FAIL ratematch_lane group spare_0_0 tie net holds .* and not spare_0_0_nand0/B)
	@echo "$@: the check failed on the doctored input, as it must"

# Flat timing on the output partition's parasitics with every capacitance twenty times larger
flat-timing-bad flat-timing-fast-bad:
	$(call bad_copy,flat_timing$(grade_suffix))
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF *= 20 } { print }' \
	  $(FLOW_RESULTS)/ratematch_output/final.spef > $(BAD_DIR)/flat_timing$(grade_suffix)/final.spef
	mv -f $(BAD_DIR)/flat_timing$(grade_suffix)/final.spef \
	  $(BAD_DIR)/flat_timing$(grade_suffix)/flow/ratematch_output/final.spef
	@$(call run_bad,flat_timing$(grade_suffix),$(SESSIONS) --period $(grade_period) --script scripts/flat_timing.tcl \
	  --flow $(BAD_DIR)/flat_timing$(grade_suffix)/flow --scopes flat --corners slow --modes func \
	  --out $(BAD_DIR)/flat_timing$(grade_suffix)/sessions)
	@$(call require,flat_timing$(grade_suffix),FAIL: flat slow func setup WNS)
	@echo "$@: the check failed on the doctored input, as it must"

# Clock trees of a lane whose parasitics have every capacitance ten times larger
clock-tree-bad:
	$(call bad_copy,clock_tree)
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF *= 10 } { print }' \
	  $(FLOW_RESULTS)/ratematch_lane/final.spef > $(BAD_DIR)/clock_tree/final.spef
	mv -f $(BAD_DIR)/clock_tree/final.spef $(BAD_DIR)/clock_tree/flow/ratematch_lane/final.spef
	@$(call run_bad,clock_tree,$(SESSIONS) --script scripts/clock_tree.tcl --flow $(BAD_DIR)/clock_tree/flow \
	  --scopes ratematch_lane --corners slow --modes func --out $(BAD_DIR)/clock_tree/sessions $(CLOCK_LIMITS))
	@$(call require,clock_tree,FAIL: ratematch_lane slow func clock slew)
	@echo "$@: the check failed on the doctored input, as it must"

# Cell mix of the output partition on three doctored copies: every regular cell made SLVT and every buffer a
# large one named for hold, then 2,000 more delay buffers named as on the ready's branches (146 um2) and
# nothing else, then one repeater renamed to a name that no step gives
cell-mix-bad:
	$(call bad_copy,cell_mix)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" { sub(/_ASAP7_75t_R$$/, "_ASAP7_75t_SL", $$3) } \
	  inside && $$1 == "-" && $$3 ~ /^BUF/ { $$2 = "hold" 900000 + NR; $$3 = "BUFx24_ASAP7_75t_SL" } \
	  { print }' $(FLOW_RESULTS)/ratematch_output/final.def > $(BAD_DIR)/cell_mix/final.def
	mv -f $(BAD_DIR)/cell_mix/final.def $(BAD_DIR)/cell_mix/flow/ratematch_output/final.def
	@$(call run_bad,cell_mix,$(CELL_MIX) --flow $(BAD_DIR)/cell_mix/flow --levels ratematch_output \
	  --lef $(call layout_lefs,$(BAD_DIR)/cell_mix/flow))
	@$(call require,cell_mix,ratematch_output SLVT share .* FAIL)
	@$(call require,cell_mix,ratematch_output hold-buffer share .* FAIL)
	$(call bad_copy,cell_mix_branch)
	awk '/^COMPONENTS/ { $$2 += 2000 } \
	  /^END COMPONENTS/ { for (count = 0; count < 2000; count++) print "    - branch_hold" 900000 + count " BUFx2_ASAP7_75t_L ;" } \
	  { print }' $(FLOW_RESULTS)/ratematch_output/final.def > $(BAD_DIR)/cell_mix_branch/final.def
	mv -f $(BAD_DIR)/cell_mix_branch/final.def $(BAD_DIR)/cell_mix_branch/flow/ratematch_output/final.def
	@$(call run_bad,cell_mix_branch,$(CELL_MIX) --flow $(BAD_DIR)/cell_mix_branch/flow --levels ratematch_output \
	  --lef $(call layout_lefs,$(BAD_DIR)/cell_mix_branch/flow))
	@$(call require,cell_mix_branch,ratematch_output SLVT share .* PASS)
	@$(call require,cell_mix_branch,ratematch_output hold-buffer share .* FAIL)
	@$(call require,cell_mix_branch,ratematch_output buffers that no known step names: 0 -> PASS)
	$(call bad_copy,cell_mix_unknown)
	awk '!done && $$1 == "-" && $$2 ~ /^rebuffer[0-9]+$$/ && $$3 ~ /^BUF/ { $$2 = "delay_pad0"; done = 1 } { print }' \
	  $(FLOW_RESULTS)/ratematch_output/final.def > $(BAD_DIR)/cell_mix_unknown/final.def
	mv -f $(BAD_DIR)/cell_mix_unknown/final.def $(BAD_DIR)/cell_mix_unknown/flow/ratematch_output/final.def
	@$(call run_bad,cell_mix_unknown,$(CELL_MIX) --flow $(BAD_DIR)/cell_mix_unknown/flow --levels ratematch_output \
	  --lef $(call layout_lefs,$(BAD_DIR)/cell_mix_unknown/flow))
	@$(call require,cell_mix_unknown,ratematch_output buffers that no known step names: 1 \(delay_pad0\) -> FAIL)
	@echo "$@: the check failed on each doctored input, as it must"

# Outline with the output partition's rows cut to half their length and the partition moved 2 um east
outline-bad:
	$(call bad_copy,outline)
	awk '$$1 == "ROW" { $$8 = int($$8 / 2) } { print }' $(FLOW_RESULTS)/ratematch_output/$(UTILIZATION_STAGE).def \
	  > $(BAD_DIR)/outline/stage.def
	mv -f $(BAD_DIR)/outline/stage.def $(BAD_DIR)/outline/flow/ratematch_output/$(UTILIZATION_STAGE).def
	awk '$$1 == "-" && $$2 == "u_output" { $$7 += 2000 } { print }' $(FLOW_RESULTS)/$(TOP_LEVEL)/final.def \
	  > $(BAD_DIR)/outline/final.def
	mv -f $(BAD_DIR)/outline/final.def $(BAD_DIR)/outline/flow/$(TOP_LEVEL)/final.def
	@$(call run_bad,outline,$(OUTLINE) --flow $(BAD_DIR)/outline/flow --lef $(call layout_lefs,$(BAD_DIR)/outline/flow))
	@$(call require,outline,ratematch_output starting utilization .* FAIL)
	@$(call require,outline,channel .* and u_output .* FAIL)
	@echo "$@: the check failed on the doctored input, as it must"

# Power breakdown of a partition's sign-off run by group, class of cell and unit, with the macros' clock pins
# against their reads and writes. POWER_RUN names the run's folder and POWER_NETLIST the layout's netlist.
POWER_LEVEL ?= ratematch_lane
POWER_RUN ?= build/signoff/$(POWER_LEVEL)
POWER_NETLIST ?= $(FLOW_RESULTS)/$(POWER_LEVEL)/final.v
MACRO_POWER_MW = 4
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --macro-mw $(MACRO_POWER_MW) $(POWER_FLAGS) --json $(CHECKS_DIR)/power_$(notdir $(POWER_RUN)).json \
	  2>&1 | tee $(CHECKS_DIR)/power_$(notdir $(POWER_RUN)).log

# Traces of one build's clock and data paths. TRACE_BUILD is the build folder that holds flow/, which is
# only read; the sessions copy their inputs to TRACE_OUT. TRACE_SINKS names more clock pins to trace.
TRACE_BUILD ?= build
TRACE_NAME ?= $(notdir $(abspath $(TRACE_BUILD)))
TRACE_OUT ?= build/traces/$(TRACE_NAME)
TRACE_CONSTRAINTS ?= constraints
TRACE_SINKS ?=
TRACE_SESSIONS = $(SESSIONS) --constraints $(TRACE_CONSTRAINTS) --corners slow --modes func
.PHONY: clock-path clock-path-bad clock-path-compare

clock-path:
	mkdir -p $(TRACE_OUT)
	$(TRACE_SESSIONS) --script scripts/clock_path.tcl --flow $(TRACE_BUILD)/flow --scopes flat \
	  --out $(TRACE_OUT)/clock_path --set CORE_CLOCK=clk 'TRACE_SINKS=$(value TRACE_SINKS)' 2>&1 \
	  | tee $(TRACE_OUT)/clock_path.log
	$(PYTHON) scripts/clock_path.py --report $(TRACE_OUT)/clock_path/flat_slow_func.rpt --flow $(TRACE_BUILD)/flow \
	  --top $(TOP_LEVEL) --build '$(TRACE_NAME)' --json $(TRACE_OUT)/clock_path.json | tee $(TRACE_OUT)/clock_path.txt

# Clock paths of TRACE_BASE's trace and this one side by side; both names are folders under build/traces
TRACE_BASE ?=
clock-path-compare:
	$(PYTHON) scripts/clock_path_compare.py build/traces/$(TRACE_BASE)/clock_path.json $(TRACE_OUT)/clock_path.json \
	  | tee $(TRACE_OUT)/clock_path_compare.txt

# A doctored copy of the traced build: links to every file of its levels, so that one file can be taken out
TRACE_BAD = $(TRACE_OUT)/bad
trace_bad_copy = rm -rf $(TRACE_BAD)/$(1) && mkdir -p $(TRACE_BAD)/$(1)/flow && \
  cp -rs $(foreach level,$(PARTITION_LEVELS) $(TOP_LEVEL),$(abspath $(TRACE_BUILD)/flow/$(level))) $(TRACE_BAD)/$(1)/flow/
trace_run_bad = if $(MAKE) -f scripts/checks.mk $(1) TRACE_BUILD=$(TRACE_BAD)/$(1) TRACE_OUT=$(TRACE_BAD)/$(1)/out \
    2>&1 | tee $(TRACE_BAD)/$(1).log; then echo "$(1)-bad: the trace passed a doctored input"; exit 1; fi; \
  grep -q -E '$(strip $(2))' $(TRACE_BAD)/$(1).log || { echo "$(1)-bad: no '$(strip $(2))' in its output"; exit 1; }; \
  echo "$(1)-bad: the trace failed on the doctored input, as it must"

# The clock-path trace on a copy without the top's final DEF
clock-path-bad:
	$(call trace_bad_copy,clock-path)
	rm $(TRACE_BAD)/clock-path/flow/$(TOP_LEVEL)/final.def
	@$(call trace_run_bad,clock-path,clock_path: FAIL cannot read .*$(TOP_LEVEL)/final.def)

# Worst data slew of one level, by default the lane, with its net, driver, loads and route
TRACE_LEVEL ?= ratematch_lane
.PHONY: data-slew data-slew-bad
data-slew:
	mkdir -p $(TRACE_OUT)
	$(TRACE_SESSIONS) --script scripts/data_slew.tcl --flow $(TRACE_BUILD)/flow --scopes $(TRACE_LEVEL) \
	  --out $(TRACE_OUT)/data_slew 2>&1 | tee $(TRACE_OUT)/data_slew.log
	$(PYTHON) scripts/data_slew.py --report $(TRACE_OUT)/data_slew/$(TRACE_LEVEL)_slow_func.rpt \
	  --def $(TRACE_BUILD)/flow/$(TRACE_LEVEL)/final.def --build '$(TRACE_NAME)' | tee $(TRACE_OUT)/data_slew.txt

# The data-slew trace on a copy without the level's parasitics
data-slew-bad:
	$(call trace_bad_copy,data-slew)
	rm $(TRACE_BAD)/data-slew/flow/$(TRACE_LEVEL)/final.spef
	@$(call trace_run_bad,data-slew,FAIL: $(TRACE_LEVEL) slow func did not complete)

# Hold buffers of one level, by default the lane, grouped by the points that they pad; against TRACE_BASE's
# table where it is given
TRACE_LEFS = $(CELL_LEFS)
.PHONY: hold-groups hold-groups-bad
hold-groups:
	mkdir -p $(TRACE_OUT)
	$(PYTHON) scripts/hold_groups.py --netlist $(TRACE_BUILD)/flow/$(TRACE_LEVEL)/final.v --lef $(TRACE_LEFS) \
	  --build '$(TRACE_NAME)' --table $(TRACE_OUT)/hold_groups.tsv \
	  $(if $(TRACE_BASE),--base build/traces/$(TRACE_BASE)/hold_groups.tsv) 2>&1 | tee $(TRACE_OUT)/hold_groups.txt

# The hold-buffer groups on a copy without the level's netlist
hold-groups-bad:
	$(call trace_bad_copy,hold-groups)
	rm $(TRACE_BAD)/hold-groups/flow/$(TRACE_LEVEL)/final.v
	@$(call trace_run_bad,hold-groups,hold_groups: FAIL cannot read .*$(TRACE_LEVEL)/final.v)

# Worst setup paths out of the lane's macros and hold paths into them, from a sign-off run's timing
.PHONY: macro-paths
macro-paths:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/macro_paths.py --run $(POWER_RUN) --name '$(notdir $(POWER_RUN))' \
	  2>&1 | tee $(CHECKS_DIR)/macro_paths_$(notdir $(POWER_RUN)).log

# Setup paths by path group: each level at global route and once routed, and the flat design at the slow
# corner from the list of the flat timing check at 909 ps, the period that the flow builds for.
# PATH_GROUPS_OUT names the trace.
PATH_GROUPS_OUT ?= $(CHECKS_DIR)/path_groups.txt
PATH_GROUPS = $(PYTHON) scripts/path_groups.py
.PHONY: path-groups path-groups-bad
path-groups:
	mkdir -p $(dir $(PATH_GROUPS_OUT))
	{ for level in $(PARTITION_LEVELS) $(TOP_LEVEL); do \
	    for stage in 9_route_global final; do \
	      $(PATH_GROUPS) --scope $$level --stage $$stage --endpoints $(FLOW_RESULTS)/$$level/reports/$$stage.endpoints.tsv \
	        || exit 1; \
	    done; \
	  done; \
	  $(PATH_GROUPS) --scope flat --stage "flat, func, slow corner" \
	    --endpoints $(CHECKS_DIR)/flat_timing_fast/flat_slow_func.endpoints.tsv; } 2>&1 | tee $(PATH_GROUPS_OUT)

# The lane's final list with one line cut short
path-groups-bad:
	rm -rf $(BAD_DIR)/path_groups && mkdir -p $(BAD_DIR)/path_groups
	{ head -n 2 $(FLOW_RESULTS)/ratematch_lane/reports/final.endpoints.tsv; sed -n 3p $(FLOW_RESULTS)/ratematch_lane/reports/final.endpoints.tsv \
	  | cut -f 1,2; } > $(BAD_DIR)/path_groups/final.endpoints.tsv
	@$(call run_bad,path_groups,$(PATH_GROUPS) --scope ratematch_lane --stage final \
	  --endpoints $(BAD_DIR)/path_groups/final.endpoints.tsv)
	@$(call require,path_groups,FAIL: unparsed line)
	@echo "$@: the check failed on the doctored input, as it must"
