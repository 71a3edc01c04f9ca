# Own checks of the B-stepping levels

include scripts/checks.mk

FLOW_RESULTS = build/eco
CHECKS_DIR = build/eco_runs/checks
B_CONSTRAINTS = $(CHECKS_DIR)/constraints
SESSIONS += --constraints $(B_CONSTRAINTS)

# Constraints of each level with its B targets, under the level's own name as the sessions expect
.PHONY: b-constraints
flat-timing flat-timing-bad clock-tree clock-tree-bad: b-constraints
b-constraints:
	mkdir -p $(B_CONSTRAINTS)
	for level in $(PARTITION_LEVELS) $(TOP_LEVEL); do \
	  { cat constraints/$$level.sdc; grep -v '^source constraints/' eco/$${level}_b.sdc; } \
	    > $(B_CONSTRAINTS)/$$level.sdc; \
	done
