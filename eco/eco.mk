# B-stepping ECO of every level

ECO_LEVELS = lane output top
ECO_STAGES = views gds measure compare compare-bad equivalence slew-compare
ECO_TARGETS = $(foreach level,$(ECO_LEVELS),$(foreach stage,$(ECO_STAGES),$(level)-eco-$(stage)))
ECO_STAGE_MAKE = $(MAKE) -f eco/stages.mk
ECO_MAKE = $(MAKE) -f eco/eco.mk

.PHONY: eco $(ECO_LEVELS:%=%-eco) $(ECO_TARGETS) eco-measure eco-measure-a eco-compare eco-compare-bad
.PHONY: eco-equivalence eco-checks eco-checks-bad
.PHONY: eco-flat-timing eco-flat-timing-bad eco-flat-timing-fast eco-flat-timing-fast-bad eco-clock-tree
.PHONY: eco-clock-tree-bad eco-cell-mix eco-spares

# One level's B stepping to GDS, such as make lane-eco; a partition also gets its B views
$(ECO_LEVELS:%=%-eco):
	$(ECO_STAGE_MAKE) LEVEL=ratematch_$(@:-eco=) eco gds $(if $(filter top-eco,$@),,views)

# One stage of a level, such as make lane-eco-measure or make top-eco-slew-compare
$(ECO_TARGETS):
	$(ECO_STAGE_MAKE) LEVEL=ratematch_$(firstword $(subst -, ,$@)) $(subst -,_,$(lastword $(subst -eco-, ,$@)))

eco: $(ECO_LEVELS:%=%-eco)

# Slew and hold of every level under the B targets: the B layouts, and the A layouts that they start from
eco-measure:
	$(foreach level,$(ECO_LEVELS),$(ECO_STAGE_MAKE) LEVEL=ratematch_$(level) measure &&) true

eco-measure-a:
	$(foreach level,$(ECO_LEVELS),$(ECO_STAGE_MAKE) LEVEL=ratematch_$(level) measure ECO_SIDE=a &&) true

eco-compare:
	@status=0; $(foreach level,$(ECO_LEVELS),$(ECO_STAGE_MAKE) LEVEL=ratematch_$(level) compare || status=1;) \
	  echo "eco-compare: finished with status $$status"; exit $$status

eco-compare-bad:
	$(ECO_STAGE_MAKE) LEVEL=ratematch_output compare_bad

eco-equivalence:
	@status=0; $(foreach level,$(ECO_LEVELS),$(ECO_STAGE_MAKE) LEVEL=ratematch_$(level) equivalence || status=1;) \
	  echo "eco-equivalence: finished with status $$status"; exit $$status

# Own checks of the B hierarchy: flat timing at both grades and clock trees with the B constraints, and the
# cell mix
eco-flat-timing eco-flat-timing-bad eco-flat-timing-fast eco-flat-timing-fast-bad eco-clock-tree eco-clock-tree-bad \
eco-cell-mix:
	$(MAKE) -f eco/checks.mk $(@:eco-%=%)

# Spare groups of the B layouts, unmoved since A
eco-spares:
	$(MAKE) -f scripts/checks.mk spares-b

ECO_CHECKS = compare flat-timing flat-timing-fast clock-tree cell-mix spares
eco-checks:
	@status=0; $(foreach check,$(ECO_CHECKS),$(ECO_MAKE) eco-$(check) || status=1;) \
	  echo "eco-checks: finished with status $$status"; exit $$status

eco-checks-bad:
	@status=0; $(foreach check,$(filter-out cell-mix spares,$(ECO_CHECKS)),$(ECO_MAKE) eco-$(check)-bad || status=1;) \
	  echo "eco-checks-bad: finished with status $$status"; exit $$status

# C stepping of the top: the metal-only change on B's routed top, with the C RTL's own synthesis for its
# sign-off, and its own checks: the nets and layers that differ from B, and at both grades flat timing with
# the B partitions and the timing of the change's new paths
C_STAGE_MAKE = $(MAKE) -f eco/c/stages.mk
C_OWN_CHECKS = top-eco-c-compare eco-flat-timing-c eco-flat-timing-c-fast top-eco-c-new-paths top-eco-c-new-paths-fast
.PHONY: top-eco-c top-eco-c-compare top-eco-c-compare-bad eco-flat-timing-c eco-flat-timing-c-bad
.PHONY: eco-flat-timing-c-fast eco-flat-timing-c-fast-bad top-eco-c-new-paths top-eco-c-new-paths-fast
.PHONY: top-eco-c-new-paths-bad top-eco-c-new-paths-fast-bad eco-checks-c eco-checks-c-bad
top-eco-c:
	$(MAKE) top-c-synth
	$(C_STAGE_MAKE) final gds compare

top-eco-c-compare:
	$(C_STAGE_MAKE) compare

top-eco-c-compare-bad:
	$(C_STAGE_MAKE) compare_bad

eco-flat-timing-c eco-flat-timing-c-bad eco-flat-timing-c-fast eco-flat-timing-c-fast-bad:
	$(MAKE) -f eco/checks.mk $(@:eco-%=%)

top-eco-c-new-paths top-eco-c-new-paths-fast top-eco-c-new-paths-bad top-eco-c-new-paths-fast-bad:
	$(C_STAGE_MAKE) $(subst -,_,$(@:top-eco-c-%=%))

eco-checks-c:
	@status=0; $(foreach check,$(C_OWN_CHECKS),$(ECO_MAKE) $(check) || status=1;) \
	  echo "eco-checks-c: finished with status $$status"; exit $$status

eco-checks-c-bad:
	@status=0; $(foreach check,$(C_OWN_CHECKS),$(ECO_MAKE) $(check)-bad || status=1;) \
	  echo "eco-checks-c-bad: finished with status $$status"; exit $$status
