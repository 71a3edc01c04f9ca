# Hand-off views of every level, for both steppings

include flow/common.mk

HANDOFF_DIR = build/handoff
HANDOFF_SCRATCH = build/handoff_scratch
HANDOFF_PARTITIONS = ratematch_lane ratematch_output
HANDOFF_LEVELS = $(HANDOFF_PARTITIONS) ratematch_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_STEPPINGS = a b c

# Speed grades, by the name that the files carry and the core period in ps. The layouts are built for the
# 1.1 GHz grade, and the views written once (the shift constraints, the top's abstract and timing models)
# are written at its period.
HANDOFF_GRADES = 1g0 1g1
grade_period_1g0 = 1000
grade_period_1g1 = 909
HANDOFF_BUILD_GRADE = 1g1

# Routed databases of each stepping, with final.odb, .v, .spef, .gds and the partitions' views/ in
# LAYOUT_S/LEVEL, and the command that builds them all: A from the flow, B from the timing ECO, and C, whose
# top alone changes, from the metal-only change on the B top. Each is built with CORE_PERIOD empty, so at
# the constraints' own 1.1 GHz grade and with the stamps of make signoff, even where the caller's shell sets
# CORE_PERIOD.
LAYOUT_a = build/flow
LAYOUT_b = build/eco
LAYOUT_c = build/eco
LAYOUT_BUILD_a = $(MAKE) top-gds CORE_PERIOD=
LAYOUT_BUILD_b = $(MAKE) eco CORE_PERIOD=
LAYOUT_BUILD_c = $(MAKE) top-eco-c CORE_PERIOD=
levels_a = $(HANDOFF_LEVELS)
levels_b = $(HANDOFF_LEVELS)
levels_c = ratematch_top
level_dir = $(LAYOUT_$(1))/$(2)$(if $(and $(filter c,$(1)),$(filter ratematch_top,$(2))),_c)

# Constraints of a level in each stepping; B's read A's and raise the hold uncertainty and the slew limit
handoff_sdc_a = constraints/$(1).sdc
handoff_sdc_b = eco/$(1)_b.sdc
handoff_sdc_c = eco/$(1)_b.sdc

# Kit libraries of each corner
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typical = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)

# Levels that ship in release 1.7 (lane and output partition at B, top at C), whose typical views carry the
# power of both grades; every other typical view carries the 1.0 GHz grade's
HANDOFF_SHIPPING = b/ratematch_lane b/ratematch_output c/ratematch_top
power_grades = 1g0 $(if $(filter $(1)/$(2),$(HANDOFF_SHIPPING)),1g1)

# Files of one level: layout, abstract, a timing model for the slow and fast corners and a typical one for
# each grade's power, netlist, parasitics of the one extraction corner, functional constraints for each
# grade and the shift constraints
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef _slow.lib _fast.lib \
  $(foreach grade,$(call power_grades,$(1),$(2)),_typical_$(grade).lib) .v .spef \
  $(HANDOFF_GRADES:%=_func_%.sdc) _shift.sdc)
part_lefs = $(foreach part,$(HANDOFF_PARTITIONS),$(LAYOUT_$(1))/$(part)/views/$(part).lef)
part_libs = $(foreach part,$(HANDOFF_PARTITIONS),$(LAYOUT_$(1))/$(part)/views/$(part)_$(2).lib)

# A layout session of a level in the flow's settings at one core period, with the partitions' views of the
# stepping. The period goes on the command line, where it overrides a CORE_PERIOD of the caller's.
handoff_session = $(MAKE) --no-print-directory -f flow/stages.mk script LEVEL=$(2) SDC_FILE=$(call handoff_sdc_$(1),$(2)) \
  CORE_PERIOD=$(3) \
  BLOCK_LEFS="$(if $(filter ratematch_top,$(2)),$(call part_lefs,$(1)))" \
  BLOCK_LIBS="$(if $(filter ratematch_top,$(2)),$(call part_libs,$(1),slow))" \
  BLOCK_FAST_LIBS="$(if $(filter ratematch_top,$(2)),$(call part_libs,$(1),fast))"

.PHONY: handoff $(HANDOFF_STEPPINGS:%=handoff-%)
handoff: $(HANDOFF_STEPPINGS:%=handoff-%)
$(HANDOFF_STEPPINGS:%=handoff-%): handoff-%: $(HANDOFF_DIR)/%/MANIFEST

# Copy a file of the routed database
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2)/$(4): $(call level_dir,$(1),$(2))/$(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_scratch_copy
$(HANDOFF_SCRATCH)/$(1)/$(4): $(call level_dir,$(1),$(2))/$(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Typical view of a level with the power of a sign-off run at one grade, which the typical corner judges;
# the slow and fast views carry timing alone. The 1.0 GHz runs are the stepping's own, the 1.1 GHz runs
# those that judge the shipping levels at 909 ps.
handoff_report_1g0 = build/signoff/$(2)$(if $(filter-out a,$(1)),_$(1))/report.json
handoff_report_1g1 = build/signoff/$(2)_fast/report.json
define handoff_typical_power
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_typical_$(3).lib: $(HANDOFF_SCRATCH)/$(1)/$(2)_typical.lib \
  $(call handoff_report_$(3),$(1),$(2)) flow/lib_power.py
	@mkdir -p $$(@D)
	python3 flow/lib_power.py --lib $$< --report $(call handoff_report_$(3),$(1),$(2)) \
	  --period-ps $(grade_period_$(3)) --out $$@
endef

# Constraints of one mode at one grade, written with the mode fixed and every budget against a named
# register, into the file LEVEL_NAME.sdc
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(5).sdc: $(call level_dir,$(1),$(2))/final.odb $(call level_dir,$(1),$(2))/final.spef \
  $(call handoff_sdc_$(1),$(2)) constraints/grade.tcl \
  $(if $(filter ratematch_top,$(2)),$(call part_libs,$(1),slow) $(call part_libs,$(1),fast)) \
  flow/handoff_sdc.tcl flow/common.tcl
	@mkdir -p $$(@D) $(HANDOFF_SCRATCH)/$(1)
	SIGNOFF_MODE=$(3) HANDOFF_DATABASE=$(call level_dir,$(1),$(2))/final.odb HANDOFF_SPEF=$(call level_dir,$(1),$(2))/final.spef \
	  HANDOFF_OUTPUT=$$@ $(call handoff_session,$(1),$(2),$(grade_period_$(4))) SCRIPT=flow/handoff_sdc.tcl \
	  2>&1 | tee $(HANDOFF_SCRATCH)/$(1)/$(2)_$(5).sdc.log
	@test -s $$@
endef

# Abstract and timing model of the top at one corner, in a session of its own, with the partitions'
# models of the same corner
define handoff_top_view
$(if $(filter typical,$(2)),$(HANDOFF_SCRATCH)/$(1),$(HANDOFF_DIR)/$(1)/ratematch_top)/ratematch_top_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/ratematch_top/ratematch_top.lef) &: \
  $(call level_dir,$(1),ratematch_top)/final.odb $(call level_dir,$(1),ratematch_top)/final.spef $(call handoff_sdc_$(1),ratematch_top) \
  constraints/grade.tcl $(call part_lefs,$(1)) $(call part_libs,$(1),$(2)) flow/handoff_views.tcl flow/common.tcl
	@mkdir -p $$(@D) $(HANDOFF_SCRATCH)/$(1)
	VIEW_CORNER=$(2) HANDOFF_DATABASE=$(call level_dir,$(1),ratematch_top)/final.odb \
	  HANDOFF_SPEF=$(call level_dir,$(1),ratematch_top)/final.spef HANDOFF_FOLDER=$$(@D) \
	  $(call handoff_session,$(1),ratematch_top,$(grade_period_$(HANDOFF_BUILD_GRADE))) SCRIPT=flow/handoff_views.tcl \
	  LIB_FILES="$(HANDOFF_LIBS_$(2)) $(call part_libs,$(1),$(2))" 2>&1 | tee $(HANDOFF_SCRATCH)/$(1)/ratematch_top_$(2).views.log
	@test -s $$@
endef

# Build a stepping's routed databases where they are missing. Existing ones are taken as they are, so
# bring them up to date with their own targets first. C's top folder is the more specific pattern beside B's.
define handoff_layout
$(if $(filter c,$(1)),$(call level_dir,$(1),ratematch_top),$(LAYOUT_$(1)))/%:
	$(LAYOUT_BUILD_$(1))
	@test -s $$@
endef

# List every file with its size and digest
define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST: $(foreach level,$(levels_$(1)),$(call handoff_files,$(1),$(level))) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --root $(HANDOFF_DIR)/$(1) --out $$@ \
	  --title "Hand-off of the rate matcher, stepping $(1)" $$(filter-out %.py,$$^)
endef

$(foreach stepping,$(HANDOFF_STEPPINGS), \
  $(eval $(call handoff_layout,$(stepping))) \
  $(eval $(call handoff_manifest,$(stepping))) \
  $(foreach level,$(levels_$(stepping)), \
    $(eval $(call handoff_copy,$(stepping),$(level),final.gds,$(level).gds)) \
    $(eval $(call handoff_copy,$(stepping),$(level),final.v,$(level).v)) \
    $(eval $(call handoff_copy,$(stepping),$(level),final.spef,$(level).spef)) \
    $(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_constraints,$(stepping),$(level),func,$(grade),func_$(grade)))) \
    $(eval $(call handoff_constraints,$(stepping),$(level),shift,$(HANDOFF_BUILD_GRADE),shift))) \
  $(foreach level,$(filter $(HANDOFF_PARTITIONS),$(levels_$(stepping))), \
    $(eval $(call handoff_copy,$(stepping),$(level),views/$(level).lef,$(level).lef)) \
    $(foreach corner,slow fast,$(eval $(call handoff_copy,$(stepping),$(level),views/$(level)_$(corner).lib,$(level)_$(corner).lib))) \
    $(eval $(call handoff_scratch_copy,$(stepping),$(level),views/$(level)_typical.lib,$(level)_typical.lib))) \
  $(foreach level,$(levels_$(stepping)), \
    $(foreach grade,$(call power_grades,$(stepping),$(level)),$(eval $(call handoff_typical_power,$(stepping),$(level),$(grade))))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(stepping),$(corner)))))
