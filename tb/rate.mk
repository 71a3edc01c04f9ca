# Rate of NR blocks with a short prefix

RATE_DIR = build/rate
RATE_CASE ?= nr_short_prefix
RATE_LOG = $(RATE_DIR)/$(RATE_CASE).log
RATE_FILES = $(RATE_DIR)/files.f
RATE_SOURCES = $(sort $(wildcard rtl/*/*.sv)) tb/models/fakeregfile_128x64.sv \
  $(sort $(wildcard tb/rm_tb_*.sv)) tb/ratematch_tb.sv
RATE_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: rate-short-prefix

# The latency run holds the mapper port open, so every block's words are timed without a stall. The bench's own
# verdict is left to the script, which fails on any rate or latency miss and on any other error of the run. Every
# block of the case starts in lane 0, so the run asks for lane 0 alone. The bench would stop at its 30th error
# before it lists the blocks, so the run lifts that limit.
RATE_OPTIONS ?=
rate-short-prefix:
	mkdir -p $(RATE_DIR)
	printf '%s\n' $(RATE_SOURCES) $(foreach model,$(RATE_CELL_MODELS),'-v $(model)') > $(RATE_FILES)
	@echo "rate-short-prefix: latency run on case $(RATE_CASE), log in $(RATE_LOG)"
	@$(RUN_FOUR_STATE) -f $(RATE_FILES) --top ratematch_tb +test=latency +case=$(RATE_CASE) +show_blocks \
	  +latency_lanes=1 +error_limit=1000000 +period_ns=1 > $(RATE_LOG) 2>&1; echo $$? > $(RATE_LOG:.log=.status); \
	  echo "rate-short-prefix: simulator exit status $$(cat $(RATE_LOG:.log=.status))"
	@grep -E '^(BENCH|FIGURE cycles)' $(RATE_LOG) | tail -n 4 || true
	python3 scripts/block_rate.py --log $(RATE_LOG) --case tests/cases/$(RATE_CASE) --status $(RATE_LOG:.log=.status) \
	  $(RATE_OPTIONS)

# Every short turbo block size, held to one beat a cycle and the 15-cycle latency with no exemption: packed
# up to 10 rows, and read by the column path from 11
.PHONY: rate-short-turbo
rate-short-turbo:
	$(MAKE) rate-short-prefix RATE_CASE=turbo_short_rate

# NR blocks with a short prefix and buffers above 192 bits, whose passes hold four words or more
.PHONY: rate-prefix-mid
rate-prefix-mid:
	$(MAKE) rate-short-prefix RATE_CASE=nr_prefix_mid
