# Overview pictures of the routed levels

PICTURE_LEVELS = ratematch_lane ratematch_output ratematch_top
PICTURE_ROOT ?= build/flow
PICTURE_SCRIPTS = flow/picture.tcl flow/picture_overview.tcl
PICTURE_COMMITTED = runs/pictures

# Width of each picture in pixels. The output partition stands upright and narrow, and gets fewer.
picture_pixels = $(or $(PICTURE_PIXELS_$(1)),1400)
PICTURE_PIXELS_ratematch_output = 260
PICTURE_PIXELS_small = 800

.PHONY: pictures-all pictures-copy pictures-spares
pictures-all: $(PICTURE_LEVELS:%=$(PICTURE_ROOT)/%/overview.png) $(PICTURE_ROOT)/ratematch_top/small.png \
  $(PICTURE_ROOT)/ratematch_top/congestion.png

# Draw each level from its routed DEF, in the level's own settings for the libraries
$(PICTURE_ROOT)/%/overview.png: build/flow/%/final.def $(PICTURE_SCRIPTS)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f flow/stages.mk -f flow/pictures.mk picture-overview LEVEL=$* \
	  PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_PIXELS=$(call picture_pixels,$*)

# Draw the small picture of the top for the README
$(PICTURE_ROOT)/ratematch_top/small.png: build/flow/ratematch_top/final.def $(PICTURE_SCRIPTS)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f flow/stages.mk -f flow/pictures.mk picture-overview LEVEL=ratematch_top \
	  PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_PIXELS=$(PICTURE_PIXELS_small)

# Draw the top's congestion after global routing from the router's report
$(PICTURE_ROOT)/ratematch_top/congestion.png: build/flow/ratematch_top/9_route_global.def flow/picture_congestion.py
	mkdir -p $(@D)
	python3 flow/picture_congestion.py --def $< --report build/flow/ratematch_top/reports/9_route_global.congestion.rpt \
	  --lef build/flow/ratematch_lane/views/ratematch_lane.lef build/flow/ratematch_output/views/ratematch_output.lef --out $@

# Draw each level as placed, with its spare groups marked, and copy the pictures to the run records
$(PICTURE_ROOT)/%/spares.png: build/flow/%/6_place_detail.def flow/picture.tcl flow/picture_spares.tcl
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f flow/stages.mk -f flow/pictures.mk picture-overview LEVEL=$* \
	  PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_PIXELS=$(call picture_pixels,$*) PICTURE_VIEW=picture_spares.tcl

pictures-spares: $(PICTURE_LEVELS:%=$(PICTURE_ROOT)/%/spares.png)
	for level in $(PICTURE_LEVELS); do \
	  cp $(PICTURE_ROOT)/$$level/spares.png $(PICTURE_COMMITTED)/$${level}_spares.png; \
	done

# Draw the routed lane with its macros' clock gates marked, and copy the picture to the run records
$(PICTURE_ROOT)/ratematch_lane/gates.png: build/flow/ratematch_lane/final.def flow/picture.tcl flow/picture_gates.tcl
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f flow/stages.mk -f flow/pictures.mk picture-overview LEVEL=ratematch_lane \
	  PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_PIXELS=1400 PICTURE_VIEW=picture_gates.tcl

.PHONY: pictures-gates
pictures-gates: $(PICTURE_ROOT)/ratematch_lane/gates.png
	cp $< $(PICTURE_COMMITTED)/ratematch_lane_gates.png

# Copy the pictures to the run records
pictures-copy: pictures-all
	for level in $(PICTURE_LEVELS); do \
	  cp $(PICTURE_ROOT)/$$level/overview.png $(PICTURE_COMMITTED)/$${level}_overview.png; \
	done
	cp $(PICTURE_ROOT)/ratematch_top/small.png $(PICTURE_COMMITTED)/ratematch_top_small.png
	cp $(PICTURE_ROOT)/ratematch_top/congestion.png $(PICTURE_COMMITTED)/ratematch_top_congestion.png

# One picture, run with the stages of a level, which give the library lists
ifneq ($(DESIGN),)
.PHONY: picture-overview
picture-overview:
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(PICTURE_FILE) PICTURE_PIXELS=$(PICTURE_PIXELS) \
	  $(if $(PICTURE_VIEW),PICTURE_VIEW=$(PICTURE_VIEW)) $(RUN_VIEWER) flow/picture.tcl
endif
