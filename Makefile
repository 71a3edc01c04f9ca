# Rate matcher implementation

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
LEVELS = lane output top
level_name = ratematch_$(1)
STAGES = synth floorplan scan power place_global place_detail picture cts repair route_global route final gds pictures \
  views equivalence check check_bad script
LEVEL_TARGETS = $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage)))

.PHONY: all $(LEVELS) $(LEVEL_TARGETS) test model-test bench ci ci-threads ci-flow ci-early clean
all: lane output top

# Overview pictures of the routed levels
include flow/pictures.mk

# Stages of each level, such as make lane-floorplan or make lane-gds; each runs the stages before it that
# changed
$(LEVEL_TARGETS):
	$(MAKE) -f flow/stages.mk LEVEL=$(call level_name,$(firstword $(subst -, ,$@))) $(lastword $(subst -, ,$@))

# A level through detailed placement, with its picture and its floorplan check
$(LEVELS): %: %-picture %-check

# New outlines once the lane's RTL changes: every level's outline derived from its synthesized
# area, every level routed with its pins placed again from the plan, and those pins frozen
# from the routed layouts. The frozen pins change the floorplan's inputs, so the next build of every level
# starts again from the floorplan.
PIN_SOURCE = the routed layout of make new-outline on commit $$(git describe --always --dirty)
.PHONY: new-outline
new-outline:
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane outline
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_output outline
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_top outline
	$(MAKE) top-gds NEW_PINS=1
	python3 scripts/freeze_pins.py build/flow/ratematch_lane/final.def flow/pins/ratematch_lane.tcl \
	  --source "$(PIN_SOURCE)"
	python3 scripts/freeze_pins.py build/flow/ratematch_output/final.def flow/pins/ratematch_output.tcl \
	  --source "$(PIN_SOURCE)"
	python3 scripts/freeze_pins.py build/flow/ratematch_top/final.def flow/pins/ratematch_top.tcl \
	  --source "$(PIN_SOURCE)"

# Everything that CI runs: the model's tests, the bench at every level, then the flow checks below. The three
# parts run side by side, each at a pinned thread count, and their output is printed part by part.
BENCH_THREADS ?= 2
MUTANT_THREADS ?= 8
FLOW_THREADS ?= 4
.PHONY: test-parts test-partitions bench-partitions bench-top
test:
	@start=$$(date +%s); status=0; \
	  $(MAKE) -j 3 --output-sync=target test-parts || status=1; \
	  echo "test: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

test-parts: test-partitions bench-top ci-threads

test-partitions:
	@start=$$(date +%s); status=0; \
	  $(MAKE) model-test || status=1; \
	  $(MAKE) bench-partitions THREADS=$(BENCH_THREADS) || status=1; \
	  $(MAKE) bench-ingest-disable || status=1; \
	  $(MAKE) rate-turbo-cut || status=1; \
	  $(MAKE) rate-turbo-cut-sweep || status=1; \
	  $(MAKE) rate-turbo-cut-refill || status=1; \
	  $(MAKE) bench-turbo-cut-chain || status=1; \
	  $(MAKE) ingest-ready-proof || status=1; \
	  $(MAKE) plan-one-symbol || status=1; \
	  $(MAKE) plan-one-symbol-bad || status=1; \
	  echo "test-partitions: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

ci-threads:
	@$(MAKE) ci THREADS=$(FLOW_THREADS)

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# The bench on the RTL at every level; a partition's run is the top's bench by instance. The top, whose RTL
# holds every unit, also runs the mutants and the coverage on the live C stepping, and the bench alone on the
# A and B steppings.
bench: bench-partitions bench-top

bench-partitions:
	status=0; \
	  for level in ratematch_lane ratematch_output; do \
	    signoff run -j $(THREADS) signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || status=1; \
	  done; \
	  exit $$status

bench-top:
	@start=$$(date +%s); status=0; \
	  signoff run -j $(MUTANT_THREADS) signoff/ratematch_top_c.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ratematch_top_c.bench || status=1; \
	  echo "bench-top: C stepping finished in $$(( $$(date +%s) - start )) s"; \
	  start_ab=$$(date +%s); \
	  signoff run -j $(MUTANT_THREADS) signoff/ratematch_top.toml --only lock,design,bench \
	    --out build/signoff/ratematch_top.bench || status=1; \
	  echo "bench-top: A and B steppings finished in $$(( $$(date +%s) - start_ab )) s"; \
	  echo "bench-top: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

# Continuous integration: the lane through global placement with the flow's own checks, its floorplan
# check and the check's failure on a bad layout, its spare groups, equivalence of that netlist with the RTL, and the early
# sign-off of every level (all three run, and any failure fails the target)
ci:
	@start=$$(date +%s); $(MAKE) ci-flow ci-early && echo "ci: passed in $$(( $$(date +%s) - start )) s"

ci-flow:
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane place_global
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane check check_bad CHECK_STAGE=5_place_global
	$(MAKE) -f scripts/checks.mk spares-placed
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane equivalence

ci-early: ci-flow
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_output synth
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_top synth
	status=0; \
	  signoff run -j $(THREADS) signoff/ratematch_lane.toml --early build/flow/ratematch_lane/5_place_global.def || status=1; \
	  signoff run -j $(THREADS) signoff/ratematch_output.toml --early build/flow/ratematch_output/1_synth/netlist.v || status=1; \
	  signoff run -j $(THREADS) signoff/ratematch_top.toml --early build/flow/ratematch_top/1_synth/netlist.v || status=1; \
	  exit $$status

# Lint of each level's RTL, with the macro model and the kit's clock-gate model; every warning that the waiver
# file does not waive fails
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LINT = verilator --lint-only -Wall rtl/lint_waivers.vlt
LINT_MODELS = tb/models/fakeregfile_128x64.sv $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
LINT_RTL_lane = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LINT_RTL_output = $(sort $(wildcard rtl/common/*.sv rtl/output/*.sv))
LINT_RTL_top = $(sort $(wildcard rtl/*/*.sv))
LINT_BAD = build/verif/lint_bad

# The RTL holds the C stepping's function, and this define selects the A and B function in the register file
AB_DEFINE = RM_STEPPING_AB

.PHONY: lint lint-bad reset-xcheck reset-xcheck-bad scan-shift scan-shift-b scan-shift-bad
lint:
	@start=$$(date +%s); status=0; \
	  $(foreach level,$(LEVELS),echo "lint: $(call level_name,$(level))"; \
	    $(LINT) --top-module $(call level_name,$(level)) $(LINT_RTL_$(level)) $(LINT_MODELS) || status=1;) \
	  echo "lint: ratematch_top with $(AB_DEFINE)"; \
	  $(LINT) -D$(AB_DEFINE) --top-module ratematch_top $(LINT_RTL_top) $(LINT_MODELS) || status=1; \
	  echo "lint: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

# The lint must fail on a copy of the port stage that selects one bit too few of a word's bit count
lint-bad:
	mkdir -p $(LINT_BAD)
	sed 's/word_bits\[7\*word_lane +: 7\]/word_bits[7*word_lane +: 6]/' rtl/output/rm_out_port.sv > $(LINT_BAD)/rm_out_port.sv
	! cmp -s rtl/output/rm_out_port.sv $(LINT_BAD)/rm_out_port.sv
	if $(LINT) --top-module ratematch_output $(filter-out rtl/output/rm_out_port.sv,$(LINT_RTL_output)) \
	    $(LINT_BAD)/rm_out_port.sv $(LINT_MODELS) 2>&1 | tee $(LINT_BAD)/lint.log; then \
	  echo "lint-bad: the lint passed a bad copy"; exit 1; fi
	grep -q 'Warning-WIDTH.*rm_out_port' $(LINT_BAD)/lint.log
	@echo "lint-bad: the lint failed on the bad copy, as it must"

# Four-state simulation of the top's RTL from an unknown state through both resets at their minimum lengths,
# idle ports and a short case: no control output may be unknown, in the C function and in the A and B one
RESET_XCHECK = RUN_FOUR_STATE="$(RUN_FOUR_STATE)" python3 scripts/reset_xcheck.py --cell-models $(CELL_MODELS)
RESET_XCHECK_BAD = build/verif/reset_xcheck_bad
reset-xcheck:
	$(RESET_XCHECK)
	$(RESET_XCHECK) --work build/verif/reset_xcheck_ab --define $(AB_DEFINE)

# The check must fail on a copy of the port stage whose valid flag keeps its value in reset
reset-xcheck-bad:
	mkdir -p $(RESET_XCHECK_BAD)
	sed "s/m_axis_tvalid <= 1'b0;/m_axis_tvalid <= m_axis_tvalid;/" rtl/output/rm_out_port.sv \
	  > $(RESET_XCHECK_BAD)/rm_out_port.sv
	! cmp -s rtl/output/rm_out_port.sv $(RESET_XCHECK_BAD)/rm_out_port.sv
	if $(RESET_XCHECK) --work $(RESET_XCHECK_BAD) --replace rtl/output/rm_out_port.sv=$(RESET_XCHECK_BAD)/rm_out_port.sv \
	    2>&1 | tee $(RESET_XCHECK_BAD)/check.log; then \
	  echo "reset-xcheck-bad: the check passed a bad copy"; exit 1; fi
	grep -q 'FAIL m_axis_tvalid' $(RESET_XCHECK_BAD)/check.log
	@echo "reset-xcheck-bad: the check failed on the bad copy, as it must"

# Synthesis of the C stepping's top, the RTL without the A and B define, with the A synthesis's script and
# settings. Its netlist lands in build/eco/ratematch_top_c, where the C stepping's metal-only change starts.
.PHONY: top-c-synth
top-c-synth:
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_top STEPPING=C synth

# Equivalence with release 1.4's RTL, taken from commit eb81444 by git archive (the lane's RTL is also release
# 1.5's). It needs the repository's history, so it runs outside CI. The top and lane proofs hold up to commit
# 4518cb1 (release 1.7) and run there. Release 1.8 mends the ingest's ready and the lane's column path, so
# only the wrapper proof holds on its RTL, and the release's own checks run that one alone. Three proofs
# make it up:
# - the A and B top's synthesized netlist, with the partitions as black boxes
# - the lane's netlist, with its macros' clock gates taken out: once with each macro clock pin on its gate's
#   clock (pins), once also with each macro enable taken from its gate's enable (enables)
# - the gated SRAM wrapper against the release's ungated one, both around the macro's model
# LANE_NETLIST may name the lane's A layout netlist (build/flow/ratematch_lane/final.v) or its B one
# (build/eco/ratematch_lane/final.v) instead of the synthesized one, with LANE_RUN naming its work folder.
BASE_RELEASE = eb81444
BASE_DIR = build/verif/base_equivalence
.PHONY: base-rtl base-equivalence base-equivalence-bad top-base-equivalence top-base-equivalence-bad
.PHONY: lane-base-equivalence lane-base-equivalence-bad wrapper-release wrapper-base-equivalence
.PHONY: wrapper-base-equivalence-bad
# Extract the release once, so that proofs which run side by side read the same files
base-rtl:
	if ! grep -qx '$(BASE_RELEASE)' $(BASE_DIR)/release/commit 2>/dev/null; then \
	  rm -rf $(BASE_DIR)/release && mkdir -p $(BASE_DIR)/release && \
	  git archive $(BASE_RELEASE) rtl | tar -x -C $(BASE_DIR)/release && \
	  echo '$(BASE_RELEASE)' > $(BASE_DIR)/release/commit; fi
	@echo "base-rtl: release RTL of $(BASE_RELEASE) in $(BASE_DIR)/release/rtl"

base-equivalence:
	@status=0; \
	  for proof in top lane wrapper; do \
	    start=$$(date +%s); \
	    $(MAKE) $$proof-base-equivalence && result=passed || { result=FAILED; status=1; }; \
	    echo "base-equivalence: $$proof $$result in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  echo "base-equivalence: finished with status $$status"; exit $$status

base-equivalence-bad:
	@status=0; \
	  for proof in top lane wrapper; do \
	    start=$$(date +%s); \
	    $(MAKE) $$proof-base-equivalence-bad && result=passed || { result=FAILED; status=1; }; \
	    echo "base-equivalence-bad: $$proof $$result in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  echo "base-equivalence-bad: finished with status $$status"; exit $$status

# Top: the -bad target must fail, as it holds the C netlist, whose ID and STATUS differ, against the same RTL
top-base-equivalence: base-rtl
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_top synth
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_top base_equivalence BASE_RTL=$(BASE_DIR)/release/rtl \
	  BASE_WORK=$(BASE_DIR)/ab

top-base-equivalence-bad: base-rtl top-c-synth
	if $(MAKE) -f flow/stages.mk LEVEL=ratematch_top STEPPING=C base_equivalence BASE_RTL=$(BASE_DIR)/release/rtl \
	    BASE_WORK=$(BASE_DIR)/c 2>&1 | tee $(BASE_DIR)/c.log; then \
	  echo "top-base-equivalence-bad: the check passed the C netlist"; exit 1; fi
	grep -q 'equivalence: NOT equivalent' $(BASE_DIR)/c.log
	@echo "top-base-equivalence-bad: the check failed on the C netlist, as it must"

# Lane: the copies fail unless the netlist has exactly one clock gate on each of the 16 macro clock pins,
# driving that pin alone
LANE_NETLIST ?= build/flow/ratematch_lane/1_synth/netlist.v
LANE_RUN ?= synth
LANE_DIR = $(BASE_DIR)/lane_$(LANE_RUN)
UNGATE = python3 scripts/ungate_macros.py
LANE_BASE = $(MAKE) -f flow/stages.mk LEVEL=ratematch_lane base_equivalence BASE_RTL=$(BASE_DIR)/release/rtl
lane-base-equivalence: base-rtl
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane synth
	mkdir -p $(LANE_DIR)
	$(UNGATE) $(LANE_NETLIST) --out $(LANE_DIR)/pins.v
	$(UNGATE) $(LANE_NETLIST) --enables --out $(LANE_DIR)/enables.v
	$(LANE_BASE) BASE_NETLIST=$(LANE_DIR)/pins.v BASE_WORK=$(LANE_DIR)/pins
	$(LANE_BASE) BASE_NETLIST=$(LANE_DIR)/enables.v BASE_WORK=$(LANE_DIR)/enables

# The enables proof must fail on a copy whose read gates of macros 0 and 5 have their enables exchanged, and
# the pins proof on a copy whose macros 0 and 5 have their read enables exchanged
LANE_BAD_DIR = $(BASE_DIR)/lane_bad
lane-base-equivalence-bad: base-rtl
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane synth
	mkdir -p $(LANE_BAD_DIR)
	$(UNGATE) $(LANE_NETLIST) --enables --swap-gate-enables 0 5 --out $(LANE_BAD_DIR)/gate_enables.v
	if $(LANE_BASE) BASE_NETLIST=$(LANE_BAD_DIR)/gate_enables.v BASE_WORK=$(LANE_BAD_DIR)/gate_enables \
	    2>&1 | tee $(LANE_BAD_DIR)/gate_enables.log; then \
	  echo "lane-base-equivalence-bad: the enables proof passed exchanged gate enables"; exit 1; fi
	grep -q 'equivalence: NOT equivalent' $(LANE_BAD_DIR)/gate_enables.log
	$(UNGATE) $(LANE_NETLIST) --swap-macro-enables 0 5 --out $(LANE_BAD_DIR)/macro_enables.v
	if $(LANE_BASE) BASE_NETLIST=$(LANE_BAD_DIR)/macro_enables.v BASE_WORK=$(LANE_BAD_DIR)/macro_enables \
	    2>&1 | tee $(LANE_BAD_DIR)/macro_enables.log; then \
	  echo "lane-base-equivalence-bad: the pins proof passed exchanged macro enables"; exit 1; fi
	grep -q 'equivalence: NOT equivalent' $(LANE_BAD_DIR)/macro_enables.log
	@echo "lane-base-equivalence-bad: both proofs failed on their bad copies, as they must"

# Wrapper: the release's wrapper renamed, with the scan_en input that the gated one has and leaves unread
# with scan held off
WRAPPER_DIR = $(BASE_DIR)/wrapper
WRAPPER_RELEASE = $(WRAPPER_DIR)/rm_sram_128x64_release.sv
WRAPPER_BASE = $(MAKE) -f flow/stages.mk LEVEL=ratematch_lane wrapper_equivalence WRAPPER_RELEASE=$(WRAPPER_RELEASE)
wrapper-release: base-rtl
	mkdir -p $(WRAPPER_DIR)
	sed -e 's/^module rm_sram_128x64 (/module rm_sram_128x64_release (/' \
	  -e 's/^\(  input  logic        clk,\)$$/\1\n  input  logic        scan_en,/' \
	  $(BASE_DIR)/release/rtl/common/rm_sram_128x64.sv > $(WRAPPER_RELEASE)
	grep -q '^module rm_sram_128x64_release (' $(WRAPPER_RELEASE)
	grep -q 'input  logic        scan_en,' $(WRAPPER_RELEASE)

wrapper-base-equivalence: wrapper-release
	$(WRAPPER_BASE) WRAPPER_RTL="rtl/common/rm_sram_128x64.sv rtl/common/rm_clock_gate.sv" \
	  WRAPPER_WORK=$(WRAPPER_DIR)/gated

# The proof must fail on a gate without its latch (the clock and the enable ANDed) and on a wrapper whose read
# gate takes the write enable
wrapper-base-equivalence-bad: wrapper-release
	sed '/ u_icg (/,/);/c\  assign gclk = clk & gate_enable;' rtl/common/rm_clock_gate.sv > $(WRAPPER_DIR)/latchless_gate.sv
	! cmp -s rtl/common/rm_clock_gate.sv $(WRAPPER_DIR)/latchless_gate.sv
	if $(WRAPPER_BASE) WRAPPER_RTL="rtl/common/rm_sram_128x64.sv $(WRAPPER_DIR)/latchless_gate.sv" \
	    WRAPPER_WORK=$(WRAPPER_DIR)/latchless 2>&1 | tee $(WRAPPER_DIR)/latchless.log; then \
	  echo "wrapper-base-equivalence-bad: the proof passed a gate without its latch"; exit 1; fi
	grep -q 'equivalence: NOT equivalent' $(WRAPPER_DIR)/latchless.log
	sed 's/\.enable      (rd_en)/.enable      (wr_en)/' rtl/common/rm_sram_128x64.sv > $(WRAPPER_DIR)/wrong_enable.sv
	! cmp -s rtl/common/rm_sram_128x64.sv $(WRAPPER_DIR)/wrong_enable.sv
	if $(WRAPPER_BASE) WRAPPER_RTL="$(WRAPPER_DIR)/wrong_enable.sv rtl/common/rm_clock_gate.sv" \
	    WRAPPER_WORK=$(WRAPPER_DIR)/wrong_enable 2>&1 | tee $(WRAPPER_DIR)/wrong_enable.log; then \
	  echo "wrapper-base-equivalence-bad: the proof passed a read gate on the write enable"; exit 1; fi
	grep -q 'equivalence: NOT equivalent' $(WRAPPER_DIR)/wrong_enable.log
	@echo "wrapper-base-equivalence-bad: the proof failed on both bad wrappers, as it must"

# Proof that s_axis_tready is low between blocks after CONTROL bit 0 reads 0 and ignores the bit inside data,
# which must fail on a parser that alternates the ready in data, as before the ready mend, and on a skid buffer
# that ignores ready_stop_last
.PHONY: ingest-ready-proof
ingest-ready-proof:
	python3 tests/formal/ingest_ready.py build/formal/ingest_ready

# The bench's apb run must fail on a copy of the descriptor queue whose full flag is stuck at 0
STATUS_BAD = build/verif/status_bad
.PHONY: bench-status-bad
bench-status-bad:
	mkdir -p $(STATUS_BAD)
	sed "s/assign full = &occupied;/assign full = 1'b0;/" rtl/top/rm_top_queue.sv > $(STATUS_BAD)/rm_top_queue.sv
	! cmp -s rtl/top/rm_top_queue.sv $(STATUS_BAD)/rm_top_queue.sv
	printf '%s\n' $(filter-out rtl/top/rm_top_queue.sv,$(RATE_SOURCES)) $(STATUS_BAD)/rm_top_queue.sv \
	  $(foreach model,$(RATE_CELL_MODELS),'-v $(model)') > $(STATUS_BAD)/files.f
	$(RUN_FOUR_STATE) -f $(STATUS_BAD)/files.f --top ratematch_tb +test=apb +case=queue_full +period_ns=1 \
	  > $(STATUS_BAD)/bench.log 2>&1 || true
	if grep -q '^BENCH PASS' $(STATUS_BAD)/bench.log; then echo "bench-status-bad: the bench passed a bad copy"; exit 1; fi
	grep -q 'STATUS bit 5 never read 1' $(STATUS_BAD)/bench.log
	@echo "bench-status-bad: the bench failed on the bad copy, as it must"

# NR beats on the planner's one-symbol path must carry the right words, and only their rate may suffer. No legal
# block reaches that path, so the run uses a copy of the bank whose middle_fits is held at 0.
ONE_SYMBOL = build/verif/one_symbol
ONE_SYMBOL_PLAN = rtl/lane/rm_lane_sel_plan.sv
ONE_SYMBOL_LOG = $(ONE_SYMBOL)/bench.log
.PHONY: plan-one-symbol plan-one-symbol-bad
plan-one-symbol:
	@mkdir -p $(ONE_SYMBOL)
	@echo "plan-one-symbol: bank copy with middle_fits held at 0 in $(ONE_SYMBOL), planner $(ONE_SYMBOL_PLAN)"
	sed "s/      middle_fits <= !lte \&\& .*;/      middle_fits <= 1'b0;/" rtl/lane/rm_lane_sel_bank.sv \
	  > $(ONE_SYMBOL)/rm_lane_sel_bank.sv
	! cmp -s rtl/lane/rm_lane_sel_bank.sv $(ONE_SYMBOL)/rm_lane_sel_bank.sv
	printf '%s\n' $(filter-out rtl/lane/rm_lane_sel_bank.sv rtl/lane/rm_lane_sel_plan.sv,$(RATE_SOURCES)) \
	  $(ONE_SYMBOL)/rm_lane_sel_bank.sv $(ONE_SYMBOL_PLAN) $(foreach model,$(RATE_CELL_MODELS),'-v $(model)') \
	  > $(ONE_SYMBOL)/files.f
	@echo "plan-one-symbol: latency run on case nr_short_prefix, log in $(ONE_SYMBOL_LOG)"
	@rm -f $(ONE_SYMBOL_LOG) $(ONE_SYMBOL)/block_rate.log; status=0; \
	  $(RUN_FOUR_STATE) -f $(ONE_SYMBOL)/files.f --top ratematch_tb +test=latency +case=nr_short_prefix +show_blocks \
	    +latency_lanes=1 +error_limit=1000000 +period_ns=1 > $(ONE_SYMBOL_LOG) 2>&1 || status=$$?; \
	  echo "plan-one-symbol: simulator exit status $$status"; \
	  test -s $(ONE_SYMBOL_LOG) || { echo "plan-one-symbol: FAIL, no log in $(ONE_SYMBOL_LOG)"; exit 1; }; \
	  grep -E '^(BENCH FAIL [0-9]+ errors|BENCH PASS|FIGURE cycles)' $(ONE_SYMBOL_LOG) || true; \
	  python3 scripts/block_rate.py --log $(ONE_SYMBOL_LOG) --case tests/cases/nr_short_prefix \
	    > $(ONE_SYMBOL)/block_rate.log 2>&1 || true; \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(ONE_SYMBOL_LOG)); \
	  errors=$$(sed -n 's/^BENCH FAIL \([0-9]*\) errors in .*/\1/p' $(ONE_SYMBOL_LOG)); \
	  if grep -q '^BENCH PASS' $(ONE_SYMBOL_LOG); then errors=0; fi; \
	  over=$$(sed -n 's/^FIGURE rate_blocks_over //p' $(ONE_SYMBOL)/block_rate.log); \
	  mismatches=$$(grep -c 'mismatch' $(ONE_SYMBOL_LOG) || true); \
	  other=$$(grep '^BENCH FAIL' $(ONE_SYMBOL_LOG) | grep -v '^BENCH FAIL [0-9]* errors in ' | grep -vc ': rate:' || true); \
	  asserts=$$(grep -c '^ERROR:' $(ONE_SYMBOL_LOG) || true); \
	  echo "plan-one-symbol: $$errors bench errors, $$over blocks over their rate, $$mismatches mismatch lines," \
	    "$$other other error lines, $$asserts RTL errors"; \
	  if [ -z "$$cycles" ] || [ -z "$$errors" ] || [ -z "$$over" ] || [ "$$status" -ne 0 ]; then \
	    echo "plan-one-symbol: FAIL, the run did not reach its verdict (see $(ONE_SYMBOL_LOG))"; exit 1; \
	  elif [ "$$mismatches" -ne 0 ] || [ "$$other" -ne 0 ] || [ "$$asserts" -ne 0 ]; then \
	    echo "plan-one-symbol: FAIL, $$mismatches mismatch lines, $$other errors other than rate misses" \
	      "and $$asserts RTL errors"; exit 1; \
	  elif [ "$$errors" -ne "$$over" ]; then \
	    echo "plan-one-symbol: FAIL, the bench counts $$errors errors but $$over rate misses"; exit 1; \
	  elif [ "$$over" -eq 0 ]; then \
	    echo "plan-one-symbol: FAIL, no block ran slow, so the one-symbol path was not reached"; exit 1; \
	  fi; \
	  echo "plan-one-symbol: PASS, no mismatch in $$cycles cycles, and all $$errors errors are rate misses"

# The check must fail on a planner copy that marks every NR beat complete
ONE_SYMBOL_BAD = build/verif/one_symbol_bad
plan-one-symbol-bad:
	mkdir -p $(ONE_SYMBOL_BAD)
	sed 's/assign complete = lte || /assign complete = !lte || /' rtl/lane/rm_lane_sel_plan.sv \
	  > $(ONE_SYMBOL_BAD)/rm_lane_sel_plan.sv
	! cmp -s rtl/lane/rm_lane_sel_plan.sv $(ONE_SYMBOL_BAD)/rm_lane_sel_plan.sv
	if $(MAKE) plan-one-symbol ONE_SYMBOL=$(ONE_SYMBOL_BAD) ONE_SYMBOL_PLAN=$(ONE_SYMBOL_BAD)/rm_lane_sel_plan.sv; then \
	  echo "plan-one-symbol-bad: the check passed a bad copy"; exit 1; fi
	grep -q '^FIGURE cycles' $(ONE_SYMBOL_BAD)/bench.log
	grep -q 'mismatch' $(ONE_SYMBOL_BAD)/bench.log
	@echo "plan-one-symbol-bad: the check failed on the bad copy, as it must"

# The apb run on long NR blocks only, whose CONTROL write lands inside NR data: s_axis_tready must stay high to the
# block's last data beat, and the run must end with BENCH PASS
INGEST_DISABLE = build/verif/ingest_disable
.PHONY: bench-ingest-disable
bench-ingest-disable:
	mkdir -p $(INGEST_DISABLE)
	printf '%s\n' $(RATE_SOURCES) $(foreach model,$(RATE_CELL_MODELS),'-v $(model)') > $(INGEST_DISABLE)/files.f
	@echo "bench-ingest-disable: apb run on case nr_ingest_disable, log in $(INGEST_DISABLE)/bench.log"
	@status=0; \
	  $(RUN_FOUR_STATE) -f $(INGEST_DISABLE)/files.f --top ratematch_tb +test=apb +case=nr_ingest_disable +show_blocks \
	    +period_ns=1 > $(INGEST_DISABLE)/bench.log 2>&1 || status=$$?; \
	  grep -E '^(BENCH|ingest hold)' $(INGEST_DISABLE)/bench.log || true; \
	  echo "bench-ingest-disable: simulator exit status $$status"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(INGEST_DISABLE)/bench.log

# Turbo blocks of 11 rows and more whose Ncb cuts an interlaced column at every cut, held to one beat a cycle and
# to their latency
.PHONY: rate-turbo-cut
rate-turbo-cut:
	$(MAKE) rate-short-prefix RATE_CASE=turbo_column_cut

# Turbo blocks of 11 rows whose Ncb ends inside interlaced column 0, read 20 to 40 times over
.PHONY: rate-turbo-cut-refill
rate-turbo-cut-refill:
	$(MAKE) rate-short-prefix RATE_CASE=turbo_cut_refill

# Turbo blocks of K = 320 and F 62 and 63 cut 1 to 6 positions into interlaced column 0, with every rv at each Qm,
# then seven blocks of F 61 to 63 read 48 to 100 times over
.PHONY: rate-turbo-cut-sweep
rate-turbo-cut-sweep:
	$(MAKE) rate-short-prefix RATE_CASE=turbo_cut_sweep

# The sweep run on long turbo blocks with cut buffers, back to back in every lane, each ending on a wrapping beat or
# one beat after it, so that the next block's start reads meet that beat. It must end with BENCH PASS.
CUT_CHAIN = build/verif/turbo_cut_chain
.PHONY: bench-turbo-cut-chain
bench-turbo-cut-chain:
	mkdir -p $(CUT_CHAIN)
	printf '%s\n' $(RATE_SOURCES) $(foreach model,$(RATE_CELL_MODELS),'-v $(model)') > $(CUT_CHAIN)/files.f
	@echo "bench-turbo-cut-chain: sweep run on case turbo_cut_chain, log in $(CUT_CHAIN)/bench.log"
	@status=0; \
	  $(RUN_FOUR_STATE) -f $(CUT_CHAIN)/files.f --top ratematch_tb +test=sweep +case=turbo_cut_chain +show_blocks \
	    +period_ns=1 > $(CUT_CHAIN)/bench.log 2>&1 || status=$$?; \
	  grep -E '^(BENCH|FIGURE cycles|rate:)' $(CUT_CHAIN)/bench.log || true; \
	  echo "bench-turbo-cut-chain: simulator exit status $$status"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(CUT_CHAIN)/bench.log

# Scan shift through every chain of the placed netlists, the top with its partitions in place
SCAN_STAGE ?= 6_place_detail
SCAN_SHIFT = RUN_GATE_SIM="$(RUN_GATE_SIM)" python3 scripts/scan_shift.py --cell-models $(CELL_MODELS) --stage $(SCAN_STAGE)
SCAN_SHIFT_BAD = build/verif/scan_shift_bad
scan-shift:
	$(SCAN_SHIFT) $(LEVELS)

# The same shift through the B stepping's netlists, whose ECO may buffer a chain's hops
scan-shift-b:
	$(SCAN_SHIFT) --work build/verif/scan_shift_b $(foreach level,$(LEVELS),--netlist ratematch_$(level)=build/eco/ratematch_$(level)/final.v) \
	  $(LEVELS)

# The check must fail on a copy of the output partition's netlist with two chain links exchanged
scan-shift-bad:
	mkdir -p $(SCAN_SHIFT_BAD)
	if $(SCAN_SHIFT) --work $(SCAN_SHIFT_BAD) --swap-links output output 2>&1 | tee $(SCAN_SHIFT_BAD)/check.log; then \
	  echo "scan-shift-bad: the check passed a bad netlist"; exit 1; fi
	grep -q 'FAIL ratematch_output chain' $(SCAN_SHIFT_BAD)/check.log
	@echo "scan-shift-bad: the check failed on the bad netlist, as it must"

# Own checks of the routed levels: flat timing at both grades, clock trees, cell mix, outline and spare groups,
# with results in build/checks. Each -bad target runs a check on a doctored copy of its input, on which it must
# fail.
OWN_CHECKS = flat-timing flat-timing-fast clock-tree cell-mix outline spares
.PHONY: own-checks own-checks-bad own-spares-b $(OWN_CHECKS:%=own-%) $(OWN_CHECKS:%=own-%-bad)
$(OWN_CHECKS:%=own-%) $(OWN_CHECKS:%=own-%-bad):
	$(MAKE) -f scripts/checks.mk $(@:own-%=%)

# Spare groups of the B layouts, unmoved since A
own-spares-b:
	$(MAKE) -f scripts/checks.mk spares-b

own-checks:
	@status=0; $(foreach check,$(OWN_CHECKS),$(MAKE) own-$(check) || status=1;) \
	  echo "own-checks: finished with status $$status"; exit $$status

own-checks-bad:
	@status=0; $(foreach check,$(OWN_CHECKS),$(MAKE) own-$(check)-bad || status=1;) \
	  echo "own-checks-bad: finished with status $$status"; exit $$status

# Sign-off of every stepping at both grades: every level rebuilt from a clean build folder to GDS, the
# B-stepping ECO on each routed level and the C change on the B top, then the sign-off command on all ten
# configurations, and the project's own checks of each stepping. The six partition runs go first, since the
# tops' levels check reads their reports, then the four tops in two pairs. RECORD=--record writes the figures
# to runs/signoff.csv. THREADS sets the build's thread count and not the runs'.
#
# Run plan for the 15 cores, scaled from release 1.6's runs (a lane 46 min and an output partition 21 min at
# 3 threads, a top 48 min at 6): the three lanes at 3 threads beside the three output partitions at 2, 15 cores
# for about 46 min; then the A and B tops at 7 threads each, 14 cores for about 41 min; then the C top at both
# grades alike, about 41 min. The runs take about 130 min after the build.
SIGNOFF_LANES = ratematch_lane ratematch_lane_b ratematch_lane_fast
SIGNOFF_OUTPUTS = ratematch_output ratematch_output_b ratematch_output_fast
SIGNOFF_TOPS = ratematch_top ratematch_top_b
SIGNOFF_C_TOPS = ratematch_top_c ratematch_top_fast
SIGNOFF_LANE_THREADS ?= 3
SIGNOFF_OUTPUT_THREADS ?= 2
SIGNOFF_TOP_THREADS ?= 7
.PHONY: signoff signoff-build signoff-run signoff-configs signoff-own-checks
signoff:
	$(MAKE) clean
	$(MAKE) signoff-build
	$(MAKE) signoff-run

signoff-build:
	$(MAKE) top-gds
	$(MAKE) eco
	$(MAKE) top-eco-c

# Each configuration's run prints to build/signoff/NAME.log; the verdict lines are shown once a group ends
start_configs = for config in $(1); do \
	    signoff run -j $(2) $(RECORD) signoff/$$config.toml > build/signoff/$$config.log 2>&1 & \
	  done
wait_configs = for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for config in $(1); do tail -n 1 build/signoff/$$config.log; done

signoff-configs:
	@mkdir -p build/signoff; status=0; \
	  $(call start_configs,$(SIGNOFF_LANES),$(SIGNOFF_LANE_THREADS)); \
	  $(call start_configs,$(SIGNOFF_OUTPUTS),$(SIGNOFF_OUTPUT_THREADS)); \
	  $(call wait_configs,$(SIGNOFF_LANES) $(SIGNOFF_OUTPUTS)); \
	  $(call start_configs,$(SIGNOFF_TOPS),$(SIGNOFF_TOP_THREADS)); \
	  $(call wait_configs,$(SIGNOFF_TOPS)); \
	  $(call start_configs,$(SIGNOFF_C_TOPS),$(SIGNOFF_TOP_THREADS)); \
	  $(call wait_configs,$(SIGNOFF_C_TOPS)); \
	  exit $$status

signoff-own-checks:
	@status=0; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) eco-checks || status=1; \
	  $(MAKE) eco-checks-c || status=1; \
	  $(MAKE) own-spares-b || status=1; \
	  $(MAKE) wrapper-base-equivalence || status=1; \
	  $(MAKE) wrapper-base-equivalence-bad || status=1; \
	  $(MAKE) own-ir || status=1; \
	  $(MAKE) own-ir-b || status=1; \
	  $(MAKE) own-ir-fast || status=1; \
	  $(MAKE) scan-shift SCAN_STAGE=final || status=1; \
	  $(MAKE) scan-shift-b SCAN_STAGE=final || status=1; \
	  $(MAKE) reset-xcheck || status=1; \
	  $(MAKE) lint || status=1; \
	  $(MAKE) rate-short-prefix || status=1; \
	  $(MAKE) rate-prefix-mid || status=1; \
	  $(MAKE) rate-short-turbo || status=1; \
	  $(MAKE) rate-turbo-cut || status=1; \
	  $(MAKE) rate-turbo-cut-sweep || status=1; \
	  $(MAKE) rate-turbo-cut-refill || status=1; \
	  $(MAKE) bench-ingest-disable || status=1; \
	  $(MAKE) ingest-ready-proof || status=1; \
	  $(MAKE) plan-one-symbol || status=1; \
	  $(MAKE) plan-one-symbol-bad || status=1; \
	  exit $$status

signoff-run:
	@status=0; \
	  $(MAKE) signoff-configs || status=1; \
	  $(MAKE) signoff-own-checks || status=1; \
	  echo "signoff: finished with status $$status"; exit $$status

clean:
	rm -rf build/flow/ratematch_lane build/flow/ratematch_output build/flow/ratematch_top
	rm -rf build/eco/ratematch_lane build/eco/ratematch_output build/eco/ratematch_top build/eco/ratematch_top_c

# B-stepping ECO of every level
include eco/eco.mk

# Rate runs of NR blocks with a short prefix and of short turbo blocks
include tb/rate.mk

# Static drop at the top with the partitions' current spread over their area
include scripts/ir.mk

# Hand-off views of both steppings
include flow/handoff.mk
