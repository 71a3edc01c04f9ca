# Own static IR drop of the top

include flow/common.mk

IR_DIR = build/ir_own
IR_THREADS ?= 4
IR_SUPPLY_V = 0.7
IR_TOP_SHARE_PCT = 2
IR_TILE_UM = 10.8
IR_PARTITIONS = ratematch_lane ratematch_output
IR_SIGNOFF_DIR ?= build/signoff

# Routed layouts, constraints, sign-off run suffix and core period in ps of each check: the A and B steppings
# at 1.0 GHz, and the shipping C top at 1.1 GHz
IR_LAYOUT_a = build/flow
IR_LAYOUT_b = build/eco
IR_LAYOUT_fast = build/eco
IR_TOP_a = ratematch_top
IR_TOP_b = ratematch_top
IR_TOP_fast = ratematch_top_c
IR_SDC_a = constraints/ratematch_top.sdc
IR_SDC_b = eco/ratematch_top_b.sdc
IR_SDC_fast = eco/ratematch_top_b.sdc
IR_RUN_a =
IR_RUN_b = _b
IR_RUN_fast = _fast
IR_PERIOD_a = 1000
IR_PERIOD_b = 1000
IR_PERIOD_fast = 909

# Each partition's power is its own sign-off run's; the top's own cells are at the timer's default activity,
# whose clock rate follows the period in the constraints
top_ir = CORE_PERIOD=$(IR_PERIOD_$(1)) python3 scripts/top_ir.py --run '$(RUN_LAYOUT)' --script scripts/top_ir.tcl \
  --database $(IR_LAYOUT_$(1))/$(IR_TOP_$(1))/final.odb --sdc $(IR_SDC_$(1)) --liberty $(TYPICAL_LIB_FILES) \
  $(foreach partition,$(IR_PARTITIONS),--partition \
    $(partition):$(IR_LAYOUT_$(1))/$(partition)/views/$(partition).lef:$(IR_SIGNOFF_DIR)/$(partition)$(IR_RUN_$(1))/report.json) \
  --rules $(PLATFORM_DIR)/rcx_patterns.rules --via-rc $(PLATFORM_DIR)/setRC.tcl \
  --supply $(IR_SUPPLY_V) --limit $(IR_TOP_SHARE_PCT) --tile $(IR_TILE_UM)

.PHONY: own-ir own-ir-b own-ir-fast own-ir-bad own-ir-fast-bad
own-ir own-ir-b own-ir-fast own-ir-bad own-ir-fast-bad: THREADS = $(IR_THREADS)

own-ir:
	mkdir -p $(IR_DIR)/a
	$(call top_ir,a) --out $(IR_DIR)/a 2>&1 | tee $(IR_DIR)/a/check.log

own-ir-b:
	mkdir -p $(IR_DIR)/b
	$(call top_ir,b) --out $(IR_DIR)/b 2>&1 | tee $(IR_DIR)/b/check.log

# The C top at the 1.1 GHz grade, with each partition at the power of its 1.1 GHz run
own-ir-fast:
	mkdir -p $(IR_DIR)/fast
	$(call top_ir,fast) --out $(IR_DIR)/fast 2>&1 | tee $(IR_DIR)/fast/check.log

# The check must fail on the A layout with ten times each partition's power
own-ir-bad:
	mkdir -p $(IR_DIR)/bad
	if $(call top_ir,a) --power-scale 10 --models distributed --out $(IR_DIR)/bad 2>&1 | tee $(IR_DIR)/bad/check.log; then \
	  echo "own-ir-bad: the check passed ten times the partitions' power"; exit 1; fi
	grep -q '^FAIL ir distributed VDD' $(IR_DIR)/bad/check.log
	@echo "own-ir-bad: the check failed on ten times the partitions' power, as it must"

# The same on the C top with the 1.1 GHz runs' power
own-ir-fast-bad:
	mkdir -p $(IR_DIR)/fast_bad
	if $(call top_ir,fast) --power-scale 10 --models distributed --out $(IR_DIR)/fast_bad 2>&1 \
	    | tee $(IR_DIR)/fast_bad/check.log; then \
	  echo "own-ir-fast-bad: the check passed ten times the partitions' power"; exit 1; fi
	grep -q '^FAIL ir distributed VDD' $(IR_DIR)/fast_bad/check.log
	@echo "own-ir-fast-bad: the check failed on ten times the partitions' power, as it must"
