.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
include eco/sources.mk
include flow/conv_tile/tile.mk
include flow/santolina_conv/top.mk
include eco/eco.mk
include flow/common/handoff.mk
include tests/tests.mk
include tests/layout_checks.mk
include tests/flat_timing.mk
include tb/tb.mk
include model/protocol/model.mk

LEVELS := conv_tile santolina_conv
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# release 1.1 is release 1.0's layout with the requantizer ECO on the tile
# (eco/); signoff/LEVEL.toml are release 1.0's configurations, and
# signoff/LEVEL_eco.toml release 1.1's
RELEASE_CONFIGS := $(foreach level,$(LEVELS),signoff/$(level)_eco.toml)
SIGNOFF_JOBS ?= 7
CHECKS := $(BUILD)/checks

.PHONY: help lock function early test

help:
	@echo "make test        what CI runs: function checks, tile placement, equivalence, early checks"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the protocol models (needs the rumur package)"
	@echo "make reset-check the four-state reset simulation of the RTL"
	@echo "make scan-check-tile  a shift through every chain of the placed tile"
	@echo "make tile-place  the tile through detailed placement"
	@echo "make top-place   the top through detailed placement"
	@echo "make views       both levels of release 1.0 to GDS, then the ECO of release 1.1, with their hand-off views"
	@echo "make tile-eco    the requantizer ECO on the routed release 1.0 tile, with its views"
	@echo "make handoff     views, plain SDC and slicing script of both levels in build/handoff/"
	@echo "make signoff     release 1.1 rebuilt, both levels signed off under the release bars, the own checks and the hand-off"
	@echo "make signoff-1.0 release 1.0 rebuilt and both levels signed off under the release bars"

lock:
	signoff lock

# testbench and design checks of both levels of the release, from the sources alone
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_eco.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECKS)/$$level.function || exit 1; \
	done

# constraints and taps of each level before routing
early: tile-early top-synth
	signoff run signoff/conv_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_BUILD)/early/conv_tile.def --out $(CHECKS)/conv_tile.early
	signoff run signoff/santolina_conv.toml -j $(SIGNOFF_JOBS) --early $(TOP_BUILD)/synth/santolina_conv.v --out $(CHECKS)/santolina_conv.early

test: lock function reset-check tile-place tile-check scan-check-tile tile-equivalence early

# hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist,
# SPEF and SDC, in build/conv_tile/final/ and build/santolina_conv/final/.
# the top is made by a second make, which finds the routed tile's views when
# it reads the make files
.PHONY: views signoff
views:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory top-final top-views-final
	$(MAKE) --no-print-directory tile-eco top-eco

# the 1.15 GHz speed grade: release 1.1's RTL laid out again at 869.5 ps in
# a build folder of its own, inside release 1.1's outline and tile pins. the
# grade's settings are derived in the specification's section on the grade.
GRADE_BUILD := $(BUILD)/grade_1150
GRADE_PERIOD_PS := 869.5
GRADE_TILE_ROWS := 296
GRADE_GATE_OUTSIDE_PCT := 60
GRADE_TILE_HOLD_MARGIN := 8
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1150 CLK_PERIOD_PS=$(GRADE_PERIOD_PS) TILE_SOURCES=. \
	TILE_GATE_OUTSIDE_PCT=$(GRADE_GATE_OUTSIDE_PCT) TILE_HOLD_SLACK_MARGIN=$(GRADE_TILE_HOLD_MARGIN) \
	TILE_ROWS=$(GRADE_TILE_ROWS) TILE_PIN_DEF=$(abspath $(TILE_ECO_FINAL)/conv_tile.def) $(1)

.PHONY: grade-tile grade-views grade-checks
grade-tile: $(TILE_ECO_FINAL)/conv_tile.def
	$(call grade_make,tile-final tile-views)

grade-views: grade-tile
	$(call grade_make,top-final top-views-final)

# pictures of the grade's routed levels, committed in doc/pictures/
.PHONY: grade-pictures
grade-pictures:
	$(call grade_make,pictures-routed PICTURE_TAG=_1150)

# the own checks of the grade, on its own layouts; each runs and the target
# fails if any failed
GRADE_OWN_CHECKS := tile-check tile-equivalence top-equivalence scan-check-tile top-scan-check scan-check-top \
	layout-checks flat-timing handoff-files handoff-check

grade-checks:
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(call grade_make,$$check) || { echo "own check $$check of the 1.15 GHz grade: FAIL"; status=1; }; \
	done; \
	exit $$status

# every level of both grades rebuilt to GDS, the full sign-off of each, then
# the project's own checks and the hand-off folders. the two grades are
# signed off side by side, tiles first since each top's run asks for its
# tile's. every step runs and the target fails if any failed. the release
# bars compare the main figures with runs/signoff.csv, so a layout that moves
# them is first signed off with SIGNOFF_FLAGS=--record, which writes that file.
OWN_CHECKS := release-1.0-check release-1.1-check reset-check tile-equivalence top-equivalence top-scan-check \
	scan-check-tile scan-check-tile-eco scan-check-top layout-checks flat-timing handoff handoff-check
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS := $(BUILD)/signoff/logs

# runs that record write one file, runs/signoff.csv, so they go one after
# the other
# $(call signoff_pair,CONFIG_1.1,CONFIG_1150,LEVEL)
signoff_pair = \
	signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(3) > $(SIGNOFF_LOGS)/$(3).log 2>&1 & first=$$!; \
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),wait $$first || status=1; first=;) \
	signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/grade_1150/$(3) > $(SIGNOFF_LOGS)/$(3)-1150.log 2>&1 & second=$$!; \
	if [ -n "$$first" ]; then wait $$first || status=1; fi; wait $$second || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/$(3).log $(SIGNOFF_LOGS)/$(3)-1150.log

signoff: views grade-views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call signoff_pair,signoff/conv_tile_eco.toml,signoff/conv_tile_1150.toml,conv_tile); \
	$(call signoff_pair,signoff/santolina_conv_eco.toml,signoff/santolina_conv_1150.toml,santolina_conv); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# release 1.0 as it was signed off, from its own databases and sources; its
# runs go to build/signoff/release_1_0/, where the top's configuration finds
# the tile's
.PHONY: signoff-1.0
signoff-1.0: views
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/release_1_0/$$level || status=1; \
	done; \
	exit $$status

# layout pictures, committed in doc/pictures/
PICTURE_LEF_FILES := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)

.PHONY: pictures
pictures: tile-place top-place
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_WIDTH=480 \
	  PICTURE_DEF=$(TILE_RESULTS)/3_place.def PICTURE_PNG=doc/pictures/conv_tile_placed.png \
	  openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/common/picture.tcl > $(BUILD)/pictures_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEF_FILES) $(TOP_TILE_LEF)" PICTURE_WIDTH=480 \
	  PICTURE_DEF=$(TOP_BUILD)/def/3_6_place_repair_timing.def PICTURE_PNG=doc/pictures/santolina_conv_placed.png \
	  openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/common/picture.tcl > $(BUILD)/pictures_top.log 2>&1

# pictures of both routed levels, from the final layouts as they stand; a
# speed grade's carry its tag (PICTURE_TAG=_1150)
PICTURE_TAG ?=

.PHONY: pictures-routed
pictures-routed: picture-floorplan
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_WIDTH=480 \
	  PICTURE_DEF=$(TILE_FINAL)/conv_tile.def PICTURE_PNG=doc/pictures/conv_tile$(PICTURE_TAG)_routed.png \
	  openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/common/picture.tcl > $(BUILD)/pictures_tile_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_LEFS="$(PICTURE_LEF_FILES) $(TILE_FINAL)/conv_tile.lef" PICTURE_WIDTH=480 \
	  PICTURE_DEF=$(TOP_BUILD)/final/santolina_conv.def PICTURE_PNG=doc/pictures/santolina_conv$(PICTURE_TAG)_routed.png \
	  openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/common/picture.tcl > $(BUILD)/pictures_top_routed.log 2>&1

# floorplan of the routed top for the README: tiles, spine cells, notch and pins
TOP_FLOORPLAN_DEF := $(TOP_BUILD)/final/santolina_conv.def

.PHONY: picture-floorplan
picture-floorplan:
	test -s $(TOP_FLOORPLAN_DEF) || { echo "no routed top in $(TOP_FLOORPLAN_DEF): make views first"; exit 1; }
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEF_FILES) $(TILE_FINAL)/conv_tile.lef" PICTURE_WIDTH=560 \
	  PICTURE_DEF=$(TOP_FLOORPLAN_DEF) PICTURE_PNG=doc/pictures/santolina_conv$(PICTURE_TAG)_floorplan.png \
	  openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/common/picture_floorplan.tcl \
	  > $(BUILD)/picture_floorplan.log 2>&1 || { tail -20 $(BUILD)/picture_floorplan.log; exit 1; }
