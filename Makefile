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
include tests/hold_cells.mk
include tests/port_slack.mk
include tb/tb.mk
include model/protocol/model.mk

LEVELS := conv_tile santolina_conv
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# release 1.1 is release 1.0's layout with the requantizer ECO on the tile
# (eco/); signoff/LEVEL.toml are release 1.0's configurations, and
# signoff/LEVEL_eco.toml release 1.1's. the function checks run on the
# present sources, under release 1.6's configurations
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
	@echo "make signoff     every release rebuilt, 1.0 to 1.3 held to their hashes, both grades of 1.4 signed off with the own checks and hand-off"
	@echo "make signoff-1.3 both grades of release 1.3 signed off again, with their own checks"
	@echo "make signoff-1.2 release 1.1 and the 1.15 GHz grade of release 1.2 signed off again, with their own checks"
	@echo "make signoff-1.0 release 1.0 rebuilt and both levels signed off under the release bars"

lock:
	signoff lock

# testbench and design checks of both levels of the release, from the sources alone
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_1_6.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECKS)/$$level.function || exit 1; \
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
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1150 CLK_PERIOD_PS=$(GRADE_PERIOD_PS) TILE_SOURCES=$(R11_SOURCES) \
	TILE_GATE_OUTSIDE_PCT=$(GRADE_GATE_OUTSIDE_PCT) TILE_HOLD_SLACK_MARGIN=$(GRADE_TILE_HOLD_MARGIN) \
	TILE_ROWS=$(GRADE_TILE_ROWS) TILE_PIN_DEF=$(abspath $(TILE_ECO_FINAL)/conv_tile.def) $(1)

.PHONY: grade-tile grade-views grade-checks
grade-tile: $(TILE_ECO_FINAL)/conv_tile.def
	$(call grade_make,tile-final tile-views)

grade-views: grade-tile
	$(call grade_make,top-final top-views-final)

# release 1.3: release 1.1's RTL laid out again in both grades, inside
# release 1.1's outline and tile pins, with scan chains that follow the
# clock-gate branches at both levels and the tile's input hold budget
# (specification, Hold recovery). each grade has a build folder of its own.
R13_BUILD := $(BUILD)/release_1_3
R13_1150_BUILD := $(BUILD)/release_1_3_1150
R13_INPUT_MIN_PCT := 5
R13_TOP_SETUP_MARGIN := 60
R13_TOP_HOLD_MARGIN := 12
# half the 2,285 hold cells of release 1.2's tile
R13_HOLD_CELLS_MAX := 1142
r13_settings = TILE_SOURCES=$(R11_SOURCES) TILE_ROWS=$(GRADE_TILE_ROWS) TILE_PIN_DEF=$(abspath $(TILE_ECO_FINAL)/conv_tile.def) \
	TILE_INPUT_MIN_PCT=$(R13_INPUT_MIN_PCT) TILE_SCAN_ORDER=branches TOP_SCAN_ORDER=branches \
	TOP_SETUP_SLACK_MARGIN=$(R13_TOP_SETUP_MARGIN) TOP_HOLD_SLACK_MARGIN=$(R13_TOP_HOLD_MARGIN) FLAT_HOLD_MIN_PS=8 HOLD_CELLS_MAX=$(R13_HOLD_CELLS_MAX)
r13_make = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) GRADE=1.3 $(r13_settings) $(1)
r13_1150_make = $(MAKE) --no-print-directory BUILD=$(R13_1150_BUILD) GRADE=1.3-1150 CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	TILE_GATE_OUTSIDE_PCT=$(GRADE_GATE_OUTSIDE_PCT) $(r13_settings) $(1)

.PHONY: r13-tiles r13-views r13-views-1060 r13-views-1150 r13-checks r13-pictures
r13-tiles: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r13_make,tile-final tile-views)
	$(call r13_1150_make,tile-final tile-views)

# each grade in a make of its own, so that make -j builds them side by side
r13-views: r13-views-1060 r13-views-1150

r13-views-1060: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r13_make,tile-final tile-views)
	$(call r13_make,top-final top-views-final)

r13-views-1150: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r13_1150_make,tile-final tile-views)
	$(call r13_1150_make,top-final top-views-final)

r13-checks:
	@status=0; \
	for check in $(R13_OWN_CHECKS); do \
	  $(call r13_make,$$check) || { echo "own check $$check of release 1.3 at 1.06 GHz: FAIL"; status=1; }; \
	  $(call r13_1150_make,$$check) || { echo "own check $$check of release 1.3 at 1.15 GHz: FAIL"; status=1; }; \
	done; \
	exit $$status

r13-pictures:
	$(call r13_make,pictures-routed PICTURE_TAG=_1_3)
	$(call r13_1150_make,pictures-routed PICTURE_TAG=_1_3_1150)

# release 1.4: release 1.3 laid out again in both grades with the electrical
# repair of the nets under case analysis, a hold repair that pads only the
# ends that miss the margin and hold repaired once more on the extracted
# wires after detailed routing, and at the top estimates that follow the
# extraction rules (specification, Hold recovery). the top's repair keeps a
# setup margin by grade (92 ps at 1.06 GHz, whose goal is release 1.3's
# +78.7 ps, since hold padding on the output-ready and weight ports took up
# to 30 ps of setup below the flow's view; 45 ps at 1.15 GHz, goal +38.1 ps),
# a 14 ps hold margin, and 16 and 18 ps in the routed repair, since sign-off
# read the worst ends 3 to 5 ps below the flow's extracted view. the 1.06 GHz
# tile takes the calibrated estimates too, with 18 ps of setup margin to keep
# release 1.3's +16.3 ps; the 1.15 GHz tile places its clock gates at the
# centroid of their registers before the tree. each grade has a build folder
# of its own; the hold-cell limits are release 1.3's tiles and half of its
# tops.
R14_BUILD := $(BUILD)/release_1_4
R14_1150_BUILD := $(BUILD)/release_1_4_1150
r14_settings = TILE_SOURCES=$(R11_SOURCES) TILE_ROWS=$(GRADE_TILE_ROWS) TILE_PIN_DEF=$(abspath $(TILE_ECO_FINAL)/conv_tile.def) \
	TILE_INPUT_MIN_PCT=$(R13_INPUT_MIN_PCT) TILE_SCAN_ORDER=branches TOP_SCAN_ORDER=branches FLAT_HOLD_MIN_PS=8 \
	ELECTRICAL_ALL_NETS=1 LAYOUT_HOLD_REPAIR_TCL=$(abspath tools/hold_repair.tcl) \
	LAYOUT_ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl) TOP_ESTIMATES_TCL=$(abspath tools/estimates.tcl) \
	TOP_HOLD_SLACK_MARGIN=14
r14_make = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) GRADE=1.4 $(r14_settings) \
	TILE_ESTIMATES_TCL=$(abspath tools/estimates.tcl) TILE_SETUP_SLACK_MARGIN=18 TOP_SETUP_SLACK_MARGIN=92 \
	TOP_ROUTED_HOLD_MARGIN=16 HOLD_CELLS_MAX=147 HOLD_CELLS_TOP_MAX=3069 $(1)
r14_1150_make = $(MAKE) --no-print-directory BUILD=$(R14_1150_BUILD) GRADE=1.4-1150 CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	TILE_GATE_OUTSIDE_PCT=$(GRADE_GATE_OUTSIDE_PCT) $(r14_settings) TILE_CTS_ROOT=centroid \
	TOP_SETUP_SLACK_MARGIN=45 TOP_ROUTED_HOLD_MARGIN=18 HOLD_CELLS_MAX=438 HOLD_CELLS_TOP_MAX=3958 $(1)

.PHONY: r14-views r14-views-1060 r14-views-1150 r14-checks r14-pictures
r14-views: r14-views-1060 r14-views-1150

r14-views-1060: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r14_make,tile-final tile-views)
	$(call r14_make,top-final top-views-final)

r14-views-1150: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r14_1150_make,tile-final tile-views)
	$(call r14_1150_make,top-final top-views-final)

R14_OWN_CHECKS = $(R13_OWN_CHECKS)

r14-checks:
	@status=0; \
	for check in $(R14_OWN_CHECKS); do \
	  $(call r14_make,$$check) || { echo "own check $$check of release 1.4 at 1.06 GHz: FAIL"; status=1; }; \
	  $(call r14_1150_make,$$check) || { echo "own check $$check of release 1.4 at 1.15 GHz: FAIL"; status=1; }; \
	done; \
	exit $$status

r14-pictures:
	$(call r14_make,pictures-routed PICTURE_TAG=_1_4)
	$(call r14_1150_make,pictures-routed PICTURE_TAG=_1_4_1150)

# release 1.5: release 1.4 laid out again in both grades with the port
# delays of every stage's repair and of the final report taken from each
# corner's own reference register, hold from the fast corner's and setup
# from the slow corner's, and output delays counted from that register's
# arrival as sign-off counts it (specification, Port timing by corner).
# margins and limits are release 1.4's, but for the 1.06 GHz top's routed
# hold margin of 22 ps: sign-off's extraction put that top's spine clock up
# to 11 ps later than the flow's, and read its worst end 10 ps below the
# flow's view at a margin of 16 ps (run record Port timing of release 1.5).
R15_BUILD := $(BUILD)/release_1_5
R15_1150_BUILD := $(BUILD)/release_1_5_1150
r15_settings = $(r14_settings) PORT_REFERENCE_BY_CORNER=1 PORT_OUTPUT_TIMING_TCL=$(abspath tools/output_delays.tcl)
r15_make = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) GRADE=1.5 $(r15_settings) \
	TILE_ESTIMATES_TCL=$(abspath tools/estimates.tcl) TILE_SETUP_SLACK_MARGIN=18 TOP_SETUP_SLACK_MARGIN=92 \
	TOP_ROUTED_HOLD_MARGIN=22 HOLD_CELLS_MAX=147 HOLD_CELLS_TOP_MAX=3069 $(1)
r15_1150_make = $(MAKE) --no-print-directory BUILD=$(R15_1150_BUILD) GRADE=1.5-1150 CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	TILE_GATE_OUTSIDE_PCT=$(GRADE_GATE_OUTSIDE_PCT) $(r15_settings) TILE_CTS_ROOT=centroid \
	TOP_SETUP_SLACK_MARGIN=45 TOP_ROUTED_HOLD_MARGIN=18 HOLD_CELLS_MAX=438 HOLD_CELLS_TOP_MAX=3958 $(1)

.PHONY: r15-views r15-views-1060 r15-views-1150 r15-checks r15-pictures
r15-views: r15-views-1060 r15-views-1150

r15-views-1060: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r15_make,tile-final tile-views)
	$(call r15_make,top-final top-views-final)

r15-views-1150: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r15_1150_make,tile-final tile-views)
	$(call r15_1150_make,top-final top-views-final)

R15_OWN_CHECKS = $(R13_OWN_CHECKS)

r15-checks:
	@status=0; \
	for check in $(R15_OWN_CHECKS); do \
	  $(call r15_make,$$check) || { echo "own check $$check of release 1.5 at 1.06 GHz: FAIL"; status=1; }; \
	  $(call r15_1150_make,$$check) || { echo "own check $$check of release 1.5 at 1.15 GHz: FAIL"; status=1; }; \
	done; \
	exit $$status

r15-pictures:
	$(call r15_make,pictures-routed PICTURE_TAG=_1_5)
	$(call r15_1150_make,pictures-routed PICTURE_TAG=_1_5_1150)
	$(call r15_1150_make,picture-hold-top PICTURE_TAG=_1_5_1150)

# release 1.6: release 1.5 laid out again with the routed wires of the
# routed repair, the final report and the views extracted by the open
# extractor as sign-off extracts them, and a last hold round on those wires
# (run record Extraction of release 1.6). the open round's margin is each
# level's hold goal with 0.5 ps for the gap that remains on matched wires; the
# router's own rounds at the tops keep 12 ps, since they read the spine's
# deep clock leaves up to 15 ps early and the open round pads what they miss.
# the 1.15 GHz tile repairs setup to 24 ps: without a margin its scan_in[5]
# input path, padded for hold, ended at +12.4 ps against the goal of +17.7 ps.
# the 1.15 GHz grade ends the open hold round with one more round whose port
# hold delays count from the slow corner's reference register: with the fast
# corner's alone, sign-off read the tile's input ctl_rel_entry[5] at +2.6 ps
# of hold at the slow corner against the goal of +5.0 ps, where the flow read
# every hold end at +8.9 ps or more.
R16_BUILD := $(BUILD)/release_1_6
R16_1150_BUILD := $(BUILD)/release_1_6_1150
r16_settings = $(r15_settings) TILE_SOURCES=. TOP_SOURCES=. ROUTED_EXTRACTION=open OPEN_ROUTED_REPAIR_TCL=$(abspath tools/open_routed_repair.tcl)
r16_make = $(MAKE) --no-print-directory BUILD=$(R16_BUILD) GRADE=1.6 $(r16_settings) \
	TILE_ESTIMATES_TCL=$(abspath tools/estimates.tcl) TILE_SETUP_SLACK_MARGIN=18 TOP_SETUP_SLACK_MARGIN=92 \
	TOP_ROUTED_HOLD_MARGIN=12 TILE_OPEN_HOLD_MARGIN=9 TOP_OPEN_HOLD_MARGIN=10 \
	HOLD_CELLS_MAX=147 HOLD_CELLS_TOP_MAX=3069 $(1)
r16_1150_make = $(MAKE) --no-print-directory BUILD=$(R16_1150_BUILD) GRADE=1.6-1150 CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	TILE_GATE_OUTSIDE_PCT=$(GRADE_GATE_OUTSIDE_PCT) $(r16_settings) TILE_CTS_ROOT=centroid \
	TILE_SETUP_SLACK_MARGIN=24 TOP_SETUP_SLACK_MARGIN=45 TOP_ROUTED_HOLD_MARGIN=12 TILE_OPEN_HOLD_MARGIN=5.5 \
	TOP_OPEN_HOLD_MARGIN=10.5 OPEN_ROUTED_REPAIR_TCL=$(abspath tools/open_slow_hold_repair.tcl) \
	HOLD_CELLS_MAX=438 HOLD_CELLS_TOP_MAX=3958 $(1)

.PHONY: r16-views r16-views-1060 r16-views-1150 r16-checks r16-pictures clock-correlation-1.5 clock-correlation-1.6
r16-views: r16-views-1060 r16-views-1150

r16-views-1060: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r16_make,tile-final tile-views)
	$(call r16_make,top-final top-views-final)

r16-views-1150: $(TILE_ECO_FINAL)/conv_tile.def
	$(call r16_1150_make,tile-final tile-views)
	$(call r16_1150_make,top-final top-views-final)

R16_OWN_CHECKS = $(R13_OWN_CHECKS)

r16-checks:
	@status=0; \
	for check in $(R16_OWN_CHECKS); do \
	  $(call r16_make,$$check) || { echo "own check $$check of release 1.6 at 1.06 GHz: FAIL"; status=1; }; \
	  $(call r16_1150_make,$$check) || { echo "own check $$check of release 1.6 at 1.15 GHz: FAIL"; status=1; }; \
	done; \
	exit $$status

r16-pictures:
	$(call r16_make,pictures-routed PICTURE_TAG=_1_6)
	$(call r16_1150_make,pictures-routed PICTURE_TAG=_1_6_1150)
	$(call r16_make,picture-hold-top PICTURE_TAG=_1_6)

# each routed level's register hold ends and clock arrivals beside
# sign-off's, before the release 1.6 change and after it
clock-correlation-1.5:
	$(call r15_make,clock-correlation)
	$(call r15_1150_make,clock-correlation)

clock-correlation-1.6:
	$(call r16_make,clock-correlation)
	$(call r16_1150_make,clock-correlation)

# each routed level's port slack in the flow's final report beside
# sign-off's, before the release 1.5 change (release 1.4's layouts, timed
# again as its final report timed them) and after it (the table that release
# 1.5's final report writes)
.PHONY: port-correlation-1.4 port-correlation-1.5 port-correlation-1.5-wires
port-correlation-1.4:
	$(call r14_make,port-correlation)
	$(call r14_1150_make,port-correlation)

port-correlation-1.5:
	$(call r15_make,port-correlation PORT_FROM_REPORT=1)
	$(call r15_1150_make,port-correlation PORT_FROM_REPORT=1)

# the same timed again with sign-off's own extracted wires in place of the
# flow's, into build/release_1_5*/port_slack_wires/
port-correlation-1.5-wires:
	$(call r15_make,port-correlation PORT_BY_CORNER=1 PORT_SIGNOFF_WIRES=1 PORT_BUILD=$(R15_BUILD)/port_slack_wires)
	$(call r15_1150_make,port-correlation PORT_BY_CORNER=1 PORT_SIGNOFF_WIRES=1 PORT_BUILD=$(R15_1150_BUILD)/port_slack_wires)

# pictures of the grade's routed levels, committed in doc/pictures/
.PHONY: grade-pictures
grade-pictures:
	$(call grade_make,pictures-routed PICTURE_TAG=_1150)

# the own checks of the grade, on its own layouts; each runs and the target
# fails if any failed
GRADE_OWN_CHECKS := tile-check tile-equivalence top-equivalence scan-check-tile top-scan-check scan-check-top \
	layout-checks flat-timing handoff-files handoff-check
R13_OWN_CHECKS := $(GRADE_OWN_CHECKS) hold-cells

grade-checks:
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(call grade_make,$$check) || { echo "own check $$check of the 1.15 GHz grade: FAIL"; status=1; }; \
	done; \
	exit $$status

# release 1.6: both grades of release 1.6 rebuilt to GDS side by side and
# given the full sign-off, tiles side by side and then tops, since each top's
# run asks for its tile's; the project's own checks of both grades follow,
# with their hand-off folders. the earlier releases are rebuilt and held to
# the hashes of their release runs by make release-checks, which make
# release-run starts in the same checkout beside the own checks (run record
# Port timing of release 1.5, Release run plan). every step runs, the target fails if any failed, and the wall time
# of each step goes to build/signoff/logs/times.txt. the release bars compare
# the main figures with runs/signoff.csv, so a layout that moves them is
# first signed off with SIGNOFF_FLAGS=--record, which writes that file.
OWN_CHECKS := reset-check
RELEASE_HASH_CHECKS := release-1.0-check release-1.1-check release-1.2-check release-1.3-check release-1.4-check \
	release-1.5-check
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS := $(BUILD)/signoff/logs

# $(call step_time,NAME,COMMANDS)
step_time = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s, ended $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/times.txt

# runs that record write one file, runs/signoff.csv, so they go one after
# the other
# $(call signoff_pair,RELEASE,CONFIG_1060,CONFIG_1150,LEVEL)
signoff_pair = \
	signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/release_$(1)/$(4) > $(SIGNOFF_LOGS)/$(4)-$(1).log 2>&1 & first=$$!; \
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),wait $$first || status=1; first=;) \
	signoff run $(3) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/release_$(1)_1150/$(4) > $(SIGNOFF_LOGS)/$(4)-$(1)-1150.log 2>&1 & second=$$!; \
	if [ -n "$$first" ]; then wait $$first || status=1; fi; wait $$second || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/$(4)-$(1).log $(SIGNOFF_LOGS)/$(4)-$(1)-1150.log

.PHONY: rebuilds release-rebuilds release-checks signoff-1.3
# the stage targets of the layout flow must run in order, so the rebuilds go
# side by side as separate makes, each in its own build folder, rather than
# under make -j; each first builds its tile, then its top
# $(call rebuild_chain,MAKE_CALL,NAME)
rebuild_chain = { $(call $(1),tile-final tile-views) && $(call $(1),top-final top-views-final); } \
	> $(SIGNOFF_LOGS)/rebuild-$(2).log 2>&1

rebuilds: views
	@mkdir -p $(SIGNOFF_LOGS)
	@pids=; \
	$(call rebuild_chain,r16_make,1.6) & pids="$$pids $$!"; \
	$(call rebuild_chain,r16_1150_make,1.6-1150) & pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 1 $(SIGNOFF_LOGS)/rebuild-1.6*.log; \
	exit $$status

# the earlier releases in two lanes of one rebuild at a time, 8 threads in
# all, so that they fit beside the own checks
release-rebuilds: views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	{ $(call rebuild_chain,grade_make,1.2-1150) && $(call rebuild_chain,r13_make,1.3) \
	  && $(call rebuild_chain,r13_1150_make,1.3-1150); } & first=$$!; \
	{ $(call rebuild_chain,r14_make,1.4) && $(call rebuild_chain,r14_1150_make,1.4-1150) \
	  && $(call rebuild_chain,r15_make,1.5) && $(call rebuild_chain,r15_1150_make,1.5-1150); } & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/rebuild-1.[2345]*.log; \
	exit $$status

release-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call step_time,release-rebuilds,$(MAKE) --no-print-directory release-rebuilds || status=1); \
	for check in $(RELEASE_HASH_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "release check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call step_time,rebuilds,$(MAKE) --no-print-directory rebuilds || status=1); \
	$(call step_time,tile sign-off,$(call signoff_pair,1_6,signoff/conv_tile_1_6.toml,signoff/conv_tile_1_6_1150.toml,conv_tile)); \
	$(call step_time,top sign-off,$(call signoff_pair,1_6,signoff/santolina_conv_1_6.toml,signoff/santolina_conv_1_6_1150.toml,santolina_conv)); \
	$(if $(BESIDE_OWN_CHECKS),{ beside_status=0; \
	  $(call step_time,$(BESIDE_OWN_CHECKS),$(MAKE) --no-print-directory $(BESIDE_OWN_CHECKS) || beside_status=1); \
	  exit $$beside_status; } > $(SIGNOFF_LOGS)/$(BESIDE_OWN_CHECKS).log 2>&1 & beside=$$!;) \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(call step_time,own checks,$(MAKE) --no-print-directory r16-checks || status=1); \
	$(if $(BESIDE_OWN_CHECKS),wait $$beside || { echo "$(BESIDE_OWN_CHECKS): FAIL"; status=1; }; \
	  tail -n 8 $(SIGNOFF_LOGS)/$(BESIDE_OWN_CHECKS).log;) \
	exit $$status

# the release run of the plan: make signoff, with make release-checks in the
# same checkout beside the own checks, once the sign-offs have ended
.PHONY: release-run
release-run:
	$(MAKE) --no-print-directory signoff BESIDE_OWN_CHECKS=release-checks

# both grades of release 1.3 signed off as in the release-1.3 run, with
# their own checks and hand-off folders
signoff-1.3: views grade-views r13-views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(call signoff_pair,1_3,signoff/conv_tile_1_3.toml,signoff/conv_tile_1_3_1150.toml,conv_tile); \
	$(call signoff_pair,1_3,signoff/santolina_conv_1_3.toml,signoff/santolina_conv_1_3_1150.toml,santolina_conv); \
	for check in release-1.0-check release-1.1-check release-1.2-check reset-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory r13-checks || status=1; \
	exit $$status

# release 1.1 and its 1.15 GHz grade of release 1.2 signed off as in the
# release-1.2 run, with their own checks and hand-off folders
RELEASE_1_2_CHECKS := release-1.0-check release-1.1-check reset-check tile-equivalence top-equivalence top-scan-check \
	scan-check-tile scan-check-tile-eco scan-check-top layout-checks flat-timing handoff handoff-check

.PHONY: signoff-1.2
signoff-1.2: views grade-views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || status=1; \
	  signoff run signoff/$${level}_1150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/grade_1150/$$level || status=1; \
	done; \
	for check in $(RELEASE_1_2_CHECKS); do \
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
