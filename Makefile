# Rate matcher implementation

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
LEVELS = lane output top
level_name = ratematch_$(1)
STAGES = synth floorplan scan power place_global place_detail picture cts repair route_global route final gds pictures \
  views equivalence check check_bad script
LEVEL_TARGETS = $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage)))

.PHONY: all $(LEVELS) $(LEVEL_TARGETS) test model-test bench ci ci-flow ci-early clean
all: lane output top

# Stages of each level, such as make lane-floorplan or make lane-gds; each runs the stages before it that
# changed
$(LEVEL_TARGETS):
	$(MAKE) -f flow/stages.mk LEVEL=$(call level_name,$(firstword $(subst -, ,$@))) $(lastword $(subst -, ,$@))

# A level through detailed placement, with its picture and its floorplan check
$(LEVELS): %: %-picture %-check

# Everything that CI runs: the model's tests, the bench at every level, then the flow checks below
test:
	@start=$$(date +%s); status=0; \
	  $(MAKE) model-test || status=1; \
	  $(MAKE) bench || status=1; \
	  $(MAKE) ci || status=1; \
	  echo "test: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# The bench on the RTL at every level; a partition's run is the top's bench by instance
bench:
	status=0; \
	  for level in $(foreach level,$(LEVELS),$(call level_name,$(level))); do \
	    signoff run -j $(THREADS) signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || status=1; \
	  done; exit $$status

# Continuous integration: the lane through global placement with the flow's own checks, its floorplan
# check and the check's failure on a bad layout, equivalence of that netlist with the RTL, and the early
# sign-off of every level (all three run, and any failure fails the target)
ci:
	@start=$$(date +%s); $(MAKE) ci-flow ci-early && echo "ci: passed in $$(( $$(date +%s) - start )) s"

ci-flow:
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane place_global
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane check check_bad CHECK_STAGE=5_place_global
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_lane equivalence

ci-early: ci-flow
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_output synth
	$(MAKE) -f flow/stages.mk LEVEL=ratematch_top synth
	status=0; \
	  signoff run -j $(THREADS) signoff/ratematch_lane.toml --early build/flow/ratematch_lane/5_place_global.def || status=1; \
	  signoff run -j $(THREADS) signoff/ratematch_output.toml --early build/flow/ratematch_output/1_synth/netlist.v || status=1; \
	  signoff run -j $(THREADS) signoff/ratematch_top.toml --early build/flow/ratematch_top/1_synth/netlist.v || status=1; \
	  exit $$status

clean:
	rm -rf build/flow/ratematch_lane build/flow/ratematch_output build/flow/ratematch_top
