# Own checks of the B-stepping levels

include scripts/checks.mk

FLOW_RESULTS = build/eco
CHECKS_DIR = build/eco_runs/checks
B_CONSTRAINTS = $(CHECKS_DIR)/constraints
SESSIONS += --constraints $(B_CONSTRAINTS)

# Constraints of each level with its B targets, under the level's own name as the sessions expect
.PHONY: b-constraints
flat-timing flat-timing-bad flat-timing-fast flat-timing-fast-bad clock-tree clock-tree-bad: b-constraints
flat-timing-c flat-timing-c-bad flat-timing-c-fast flat-timing-c-fast-bad: b-constraints
b-constraints:
	mkdir -p $(B_CONSTRAINTS)
	for level in $(PARTITION_LEVELS) $(TOP_LEVEL); do \
	  { cat constraints/$$level.sdc; grep -v '^source constraints/' eco/$${level}_b.sdc; } \
	    > $(B_CONSTRAINTS)/$$level.sdc; \
	done

# Flat timing of the C stepping: its top with the B partitions, which it keeps, under the B targets
C_RESULTS = $(CHECKS_DIR)/c$(grade_suffix)/flow
c_results = rm -rf $(1) && mkdir -p $(1) && \
  $(foreach level,$(PARTITION_LEVELS),ln -s $(abspath $(FLOW_RESULTS)/$(level)) $(1)/$(level) &&) \
  ln -s $(abspath $(FLOW_RESULTS)/$(TOP_LEVEL)_c) $(1)/$(TOP_LEVEL)
.PHONY: flat-timing-c flat-timing-c-bad flat-timing-c-fast flat-timing-c-fast-bad
flat-timing-c flat-timing-c-fast:
	$(call c_results,$(C_RESULTS))
	$(SESSIONS) --period $(grade_period) --script scripts/flat_timing.tcl --flow $(C_RESULTS) --scopes flat \
	  --out $(CHECKS_DIR)/flat_timing_c$(grade_suffix) 2>&1 | tee $(CHECKS_DIR)/flat_timing_c$(grade_suffix).log

# Flat timing of the C stepping on the C top's parasitics with every capacitance twenty times larger
C_BAD = $(BAD_DIR)/flat_timing_c$(grade_suffix)
flat-timing-c-bad flat-timing-c-fast-bad:
	$(call bad_copy,flat_timing_c$(grade_suffix))
	rm -rf $(C_BAD)/flow/$(TOP_LEVEL)
	mkdir -p $(C_BAD)/flow/$(TOP_LEVEL)
	ln -s $(abspath $(FLOW_RESULTS)/$(TOP_LEVEL)_c/final.v) $(C_BAD)/flow/$(TOP_LEVEL)/final.v
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF *= 20 } { print }' \
	  $(FLOW_RESULTS)/$(TOP_LEVEL)_c/final.spef > $(C_BAD)/flow/$(TOP_LEVEL)/final.spef
	@$(call run_bad,flat_timing_c$(grade_suffix),$(SESSIONS) --period $(grade_period) --script scripts/flat_timing.tcl \
	  --flow $(C_BAD)/flow --scopes flat --corners slow --modes func --out $(C_BAD)/sessions)
	@$(call require,flat_timing_c$(grade_suffix),FAIL: flat slow func setup WNS)
	@echo "$@: the check failed on the doctored input, as it must"
