include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build

# the change as a functional ECO on the routed release 1.0 tile: new cells on
# free sites beside their loads, every release 1.0 cell locked, the touched
# nets routed again, fill, then the flow's final report and merge, as the
# flow variant eco
TILE_ECO_RESULTS := $(TILE_BUILD)/results/asap7/conv_tile/eco
TILE_ECO_FINAL := $(TILE_BUILD)/eco
TILE_ECO_RTL := $(addprefix $(R11_SOURCES)/,rtl/santolina_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)))
TILE_ECO_SYNTH := $(TILE_BUILD)/eco_synth/conv_tile.v

# synthesis of the 1.1 RTL, against which the ECO's netlist is proved
TILE_eco_synth_INPUTS = $(TILE_ECO_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk
TILE_eco_synth_SETTINGS = $(ASAP7_DONT_USE)

$(TILE_ECO_SYNTH): $(TILE_STAMPS)/eco_synth.sum
	@mkdir -p $(TILE_LOGS)
	@echo "tile: synthesis of the ECO's RTL"
	@$(call synthesize,$(TILE),$(TILE_BUILD)/eco_synth,$(TILE_ECO_RTL),$(TILE_SDC),,$(ASAP7_DONT_USE))

TILE_eco_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_1_fill.sdc eco/conv_tile_eco.tcl \
	flow/conv_tile/global_route.tcl flow/common/write_def.tcl tools/tools.mk

$(TILE_STAMPS)/eco.sum: $(TILE_RESULTS)/6_final.odb

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_STAMPS)/eco.sum
	@mkdir -p $(TILE_ECO_RESULTS) $(TILE_LOGS)
	@echo "tile: ECO"
	@cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/
	@ECO_START=$(TILE_RESULTS)/6_final.odb ECO_DATABASE=$@ ECO_REPORT=$(TILE_ECO_RESULTS)/eco.tsv \
	ECO_GLOBAL_ROUTE_SETTINGS=flow/conv_tile/global_route.tcl \
	  $(call layout_script,eco/conv_tile_eco.tcl) > $(TILE_LOGS)/eco.log 2>&1 \
	  || { tail -30 $(TILE_LOGS)/eco.log; rm -f $@; exit 1; }
	@grep '^fill\|^scan\|^compare' $(TILE_ECO_RESULTS)/eco.tsv
	@echo "tile: ECO added $$(grep -c '^cell' $(TILE_ECO_RESULTS)/eco.tsv) cells, routed $$(grep -c '^net' $(TILE_ECO_RESULTS)/eco.tsv) nets again"

TILE_eco_report_INPUTS = $(TILE_ECO_RESULTS)/6_1_fill.odb $(TILE_COMMON_INPUTS) \
	flow/conv_tile/final_timing.tcl flow/conv_tile/corners.tcl tools/timer.tcl

$(TILE_STAMPS)/eco_report.sum: $(TILE_ECO_RESULTS)/6_1_fill.odb

$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_STAMPS)/eco_report.sum
	@echo "tile: ECO final report"
	@$(call layout_step,$(TILE_CONFIG),do-6_report,$(TILE_LAYOUT_SETTINGS) FLOW_VARIANT=eco $(layout_timer)) \
	  > $(TILE_LOGS)/eco_report.log 2>&1 || { tail -40 $(TILE_LOGS)/eco_report.log; rm -f $@; exit 1; }
	@DATABASE=$@ DEF=$(TILE_ECO_RESULTS)/6_final.def \
	  $(call layout_script,flow/common/write_def.tcl) >> $(TILE_LOGS)/eco_report.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/eco_report.log; rm -f $@; exit 1; }

$(TILE_ECO_RESULTS)/6_final.def $(TILE_ECO_RESULTS)/6_final.v: $(TILE_ECO_RESULTS)/6_final.odb

TILE_eco_gds_INPUTS = $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.def $(TILE_CONFIG) tools/tools.mk

$(TILE_STAMPS)/eco_gds.sum: $(TILE_ECO_RESULTS)/6_final.odb

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_STAMPS)/eco_gds.sum
	@echo "tile: ECO gds"
	@$(call layout_step,$(TILE_CONFIG),do-gds,$(TILE_LAYOUT_SETTINGS) FLOW_VARIANT=eco) > $(TILE_LOGS)/eco_gds.log 2>&1 \
	  || { tail -40 $(TILE_LOGS)/eco_gds.log; rm -f $@; exit 1; }

$(TILE_ECO_FINAL)/conv_tile.def: $(TILE_ECO_RESULTS)/6_final.def $(TILE_ECO_RESULTS)/6_final.odb
$(TILE_ECO_FINAL)/conv_tile.v: $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.odb
$(TILE_ECO_FINAL)/conv_tile.gds: $(TILE_ECO_RESULTS)/6_final.gds
$(TILE_ECO_FINAL)/conv_tile.def $(TILE_ECO_FINAL)/conv_tile.v $(TILE_ECO_FINAL)/conv_tile.gds:
	@mkdir -p $(@D)
	cp $< $@

$(TILE_ECO_FINAL)/conv_tile.sdc $(TILE_ECO_FINAL)/conv_tile_shift.sdc: $(TILE_ECO_FINAL)/%: $(TILE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# the ECO's views, one corner a session, as the release 1.0 tile's
define tile_eco_view_rules
TILE_eco_views_$(1)_INPUTS = $(TILE_ECO_RESULTS)/6_final.odb $(TILE_VIEWS)/conv_tile.sdc \
	flow/conv_tile/views.tcl flow/conv_tile/set_rc.tcl tools/tools.mk

$(TILE_STAMPS)/eco_views_$(1).sum: $(TILE_ECO_RESULTS)/6_final.odb $(TILE_VIEWS)/conv_tile.sdc

$(TILE_ECO_FINAL)/conv_tile_$(1).lib: $(TILE_STAMPS)/eco_views_$(1).sum
	@mkdir -p $(TILE_ECO_FINAL)
	@echo "tile: ECO views at the $(1) corner"
	@VIEW_CORNER=$(1) VIEW_LIBS="$(TILE_LIBS_$(1))" VIEW_DATABASE=$(TILE_ECO_RESULTS)/6_final.odb \
	VIEW_SDC=$(TILE_VIEWS)/conv_tile.sdc VIEW_RC=flow/conv_tile/set_rc.tcl PLATFORM_DIR=$(ASAP7_PLATFORM) \
	VIEW_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules VIEW_DIR=$(TILE_ECO_FINAL) \
	  $(call layout_script,flow/conv_tile/views.tcl) > $(TILE_LOGS)/eco_views_$(1).log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/eco_views_$(1).log; rm -f $$@; exit 1; }

$(TILE_ECO_FINAL)/conv_tile_$(1).spef: $(TILE_ECO_FINAL)/conv_tile_$(1).lib
endef
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_eco_view_rules,$(corner))))

$(TILE_ECO_FINAL)/conv_tile.lef: $(TILE_ECO_FINAL)/conv_tile_slow.lib

# the sliced flops still on their sites in the ECO's layout
$(TILE_BUILD)/reports/check_slicing_eco.log: $(TILE_ECO_FINAL)/conv_tile.def scripts/check_slicing.tcl
	@mkdir -p $(@D)
	@CHECK_SITES=$(TILE_RESULTS)/slicing_sites.tsv CHECK_DEF=$< CHECK_LEFS="$(TILE_LEFS)" \
	  $(call layout_script,scripts/check_slicing.tcl) > $@.new 2>&1 || { grep FAILED $@.new; exit 1; }
	@mv $@.new $@

TILE_ECO_VIEWS := $(addprefix $(TILE_ECO_FINAL)/,conv_tile.def conv_tile.v conv_tile.gds conv_tile.lef \
	conv_tile.sdc conv_tile_shift.sdc $(foreach corner,$(TILE_VIEW_CORNERS),conv_tile_$(corner).lib conv_tile_$(corner).spef))

.PHONY: tile-eco
tile-eco: $(TILE_ECO_VIEWS) $(TILE_ECO_SYNTH) $(TILE_BUILD)/reports/check_slicing_eco.log
	@head -8 $(TILE_BUILD)/reports/asap7/conv_tile/eco/6_final_corners.rpt
	@tail -1 $(TILE_BUILD)/reports/check_slicing_eco.log

# the top of release 1.1 is release 1.0's layout with the ECO tile: its GDS
# merged again with the ECO tile's, and its timing views written with the
# ECO tile's Liberty. netlist, DEF, parasitics and abstract are unchanged.
TOP_ECO_RESULTS := $(TOP_BUILD)/orfs/results/asap7/santolina_conv/eco
TOP_ECO_FINAL := $(TOP_BUILD)/eco

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def
	mkdir -p $(@D) $(TOP_BUILD)/orfs/logs/asap7/santolina_conv/eco
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(@D)/

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TILE_ECO_FINAL)/conv_tile.gds
	$(call layout_step,$(TOP_FLOW)/config.mk,do-gds, \
	  WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=eco TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(abspath $(TOP_SDC)) \
	  TOP_TILE_VIEWS=$(abspath $(TILE_ECO_FINAL)) TOP_ARM_UM=$(TOP_ARM_UM) DONT_USE_CELLS='$(ASAP7_DONT_USE)') \
	  > $(TOP_BUILD)/eco_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_gds.log; rm -f $@; exit 1; }

$(TOP_ECO_FINAL)/santolina_conv.gds: $(TOP_ECO_RESULTS)/6_final.gds
$(TOP_ECO_FINAL)/santolina_conv.def: $(TOP_FINAL)/santolina_conv.def
$(TOP_ECO_FINAL)/santolina_conv.v: $(TOP_FINAL)/santolina_conv.v
$(TOP_ECO_FINAL)/santolina_conv.sdc: $(TOP_FINAL)/santolina_conv.sdc
$(TOP_ECO_FINAL)/santolina_conv_shift.sdc: $(TOP_FINAL)/santolina_conv_shift.sdc
$(TOP_ECO_FINAL)/santolina_conv.gds $(TOP_ECO_FINAL)/santolina_conv.def $(TOP_ECO_FINAL)/santolina_conv.v \
$(TOP_ECO_FINAL)/santolina_conv.sdc $(TOP_ECO_FINAL)/santolina_conv_shift.sdc:
	mkdir -p $(@D)
	cp $< $@

define top_eco_view_rules
$(TOP_ECO_FINAL)/santolina_conv_$(1).lib: $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/views.sdc $(TOP_FLOW)/views.tcl \
                                          $(TILE_ECO_FINAL)/conv_tile_$(1).lib
	mkdir -p $(TOP_ECO_FINAL)
	VIEW_CORNER=$(1) VIEW_LIBS="$(TOP_LIBS_$(1)) $(TILE_ECO_FINAL)/conv_tile_$(1).lib" \
	VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_FINAL)/views.sdc \
	VIEW_RC=$(TOP_FLOW)/set_rc.tcl PLATFORM_DIR=$(ASAP7_PLATFORM) \
	VIEW_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules VIEW_DIR=$(TOP_ECO_FINAL) \
	  $(call layout_script,$(TOP_FLOW)/views.tcl) > $(TOP_ECO_FINAL)/views_$(1).log 2>&1 \
	  || { tail -20 $(TOP_ECO_FINAL)/views_$(1).log; rm -f $$@; exit 1; }

$(TOP_ECO_FINAL)/santolina_conv_$(1).spef: $(TOP_ECO_FINAL)/santolina_conv_$(1).lib
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_eco_view_rules,$(corner))))

$(TOP_ECO_FINAL)/santolina_conv.lef: $(TOP_ECO_FINAL)/santolina_conv_slow.lib

TOP_ECO_VIEWS := $(addprefix $(TOP_ECO_FINAL)/,santolina_conv.gds santolina_conv.def santolina_conv.v santolina_conv.lef \
	santolina_conv.sdc santolina_conv_shift.sdc \
	$(foreach corner,$(TOP_VIEW_CORNERS),santolina_conv_$(corner).lib santolina_conv_$(corner).spef))

.PHONY: top-eco
top-eco: $(TOP_ECO_VIEWS)
	ls $(TOP_ECO_FINAL)

# the ECO's cells marked on the routed tile, for the run record
.PHONY: picture-eco
picture-eco: $(TILE_ECO_FINAL)/conv_tile.def
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)" PICTURE_WIDTH=560 \
	PICTURE_DEF=$< PICTURE_CELLS=$(TILE_ECO_RESULTS)/eco.tsv \
	PICTURE_PNG=doc/pictures/conv_tile_eco.png PICTURE_ZOOM_PNG=doc/pictures/conv_tile_eco_zoom.png \
	  openroad -exit -no_init -no_splash eco/picture_eco.tcl > $(TILE_BUILD)/picture_eco.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/picture_eco.log; exit 1; }

# release 1.0's databases as rebuilt here, and the top of release 1.1, which
# is the same layout, against the views of the release-1.0 run (GDS files
# carry the time of their merge, so they are left out)
.PHONY: release-1.0-check
release-1.0-check:
	@sha256sum --check --strict --quiet runs/release_1_0.sha256 \
	  && echo "release-1.0-check: $$(wc -l < runs/release_1_0.sha256) files equal release 1.0's"

# release 1.1's views as rebuilt here, tile and top, against those of the
# release-1.1 run, GDS aside for the same reason
.PHONY: release-1.1-check
release-1.1-check:
	@sha256sum --check --strict --quiet runs/release_1_1.sha256 \
	  && echo "release-1.1-check: $$(wc -l < runs/release_1_1.sha256) files equal release 1.1's"

# the 1.15 GHz grade of release 1.2 as rebuilt here, tile and top, against the
# views of the release-1.2 run, GDS aside for the same reason
.PHONY: release-1.2-check
release-1.2-check:
	@sha256sum --check --strict --quiet runs/release_1_2.sha256 \
	  && echo "release-1.2-check: $$(wc -l < runs/release_1_2.sha256) files equal release 1.2's"

# both grades of release 1.3 as rebuilt here, tile and top, against the views
# of the release-1.3 run, GDS aside for the same reason
.PHONY: release-1.3-check
release-1.3-check:
	@sha256sum --check --strict --quiet runs/release_1_3.sha256 \
	  && echo "release-1.3-check: $$(wc -l < runs/release_1_3.sha256) files equal release 1.3's"

# both grades of release 1.4 as rebuilt here, tile and top, against the views
# of the release-1.4 run, GDS aside for the same reason
.PHONY: release-1.4-check
release-1.4-check:
	@sha256sum --check --strict --quiet runs/release_1_4.sha256 \
	  && echo "release-1.4-check: $$(wc -l < runs/release_1_4.sha256) files equal release 1.4's"

# both grades of release 1.5 as rebuilt here, tile and top, against the views
# of the release-1.5 run, GDS aside for the same reason
.PHONY: release-1.5-check
release-1.5-check:
	@sha256sum --check --strict --quiet runs/release_1_5.sha256 \
	  && echo "release-1.5-check: $$(wc -l < runs/release_1_5.sha256) files equal release 1.5's"

# the routed layouts that the own checks and the hand-off take: release
# 1.1's, or a speed grade's own where GRADE is set
ifdef GRADE
RELEASE_TILE_RESULTS := $(TILE_RESULTS)
RELEASE_TILE_FINAL := $(TILE_FINAL)
RELEASE_TOP_FINAL := $(TOP_FINAL)
else
RELEASE_TILE_RESULTS := $(TILE_ECO_RESULTS)
RELEASE_TILE_FINAL := $(TILE_ECO_FINAL)
RELEASE_TOP_FINAL := $(TOP_ECO_FINAL)
endif
