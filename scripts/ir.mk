# Own static IR drop of the top

include flow/common.mk

IR_DIR = build/ir_own
IR_THREADS ?= 4
IR_SUPPLY_V = 0.7
IR_TOP_SHARE_PCT = 2
IR_TILE_UM = 10.8
IR_PARTITIONS = ratematch_lane ratematch_output
IR_SIGNOFF_DIR ?= build/signoff

# Routed layouts, constraints and sign-off run suffix of each stepping
IR_LAYOUT_a = build/flow
IR_LAYOUT_b = build/eco
IR_SDC_a = constraints/ratematch_top.sdc
IR_SDC_b = eco/ratematch_top_b.sdc
IR_RUN_a =
IR_RUN_b = _b

# Each partition's power is its own sign-off run's; the top's own cells are at the timer's default activity
top_ir = python3 scripts/top_ir.py --run '$(RUN_LAYOUT)' --script scripts/top_ir.tcl \
  --database $(IR_LAYOUT_$(1))/ratematch_top/final.odb --sdc $(IR_SDC_$(1)) --liberty $(TYPICAL_LIB_FILES) \
  $(foreach partition,$(IR_PARTITIONS),--partition \
    $(partition):$(IR_LAYOUT_$(1))/$(partition)/views/$(partition).lef:$(IR_SIGNOFF_DIR)/$(partition)$(IR_RUN_$(1))/report.json) \
  --rules $(PLATFORM_DIR)/rcx_patterns.rules --via-rc $(PLATFORM_DIR)/setRC.tcl \
  --supply $(IR_SUPPLY_V) --limit $(IR_TOP_SHARE_PCT) --tile $(IR_TILE_UM)

.PHONY: own-ir own-ir-b own-ir-bad
own-ir own-ir-b own-ir-bad: THREADS = $(IR_THREADS)

own-ir:
	mkdir -p $(IR_DIR)/a
	$(call top_ir,a) --out $(IR_DIR)/a 2>&1 | tee $(IR_DIR)/a/check.log

own-ir-b:
	mkdir -p $(IR_DIR)/b
	$(call top_ir,b) --out $(IR_DIR)/b 2>&1 | tee $(IR_DIR)/b/check.log

# The check must fail on the A layout with ten times each partition's power
own-ir-bad:
	mkdir -p $(IR_DIR)/bad
	if $(call top_ir,a) --power-scale 10 --models distributed --out $(IR_DIR)/bad 2>&1 | tee $(IR_DIR)/bad/check.log; then \
	  echo "own-ir-bad: the check passed ten times the partitions' power"; exit 1; fi
	grep -q '^FAIL ir distributed VDD' $(IR_DIR)/bad/check.log
	@echo "own-ir-bad: the check failed on ten times the partitions' power, as it must"
