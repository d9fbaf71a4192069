include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build
HOLD_BUILD := $(BUILD)/hold_cells

# hold cells of both routed levels by what they pad, with each padded path's
# slack at the fast corner once they are taken out, in
# $(BUILD)/hold_cells/LEVEL.txt. release 1.3 holds a tile to HOLD_CELLS_MAX,
# release 1.4 the top to HOLD_CELLS_TOP_MAX too.
HOLD_CELLS_MAX ?=
HOLD_CELLS_TOP_MAX ?=

# $(call hold_cells_run,LEVEL,DATABASE,SDC,RC,LIBS)
define hold_cells_run
	@mkdir -p $(HOLD_BUILD)
	@HOLD_DATABASE=$(2) HOLD_SDC=$(3) HOLD_RC=$(4) HOLD_LIBS="$(5)" HOLD_OUT=$(HOLD_BUILD)/$(1) PLATFORM_DIR=$(ASAP7_PLATFORM) \
	  $(call layout_script,scripts/hold_cells.tcl) > $(HOLD_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(HOLD_BUILD)/$(1).log; exit 1; }
endef

.PHONY: hold-cells
hold-cells:
	$(call hold_cells_run,conv_tile,$(RELEASE_TILE_RESULTS)/6_final.odb,constraints/conv_tile_func.sdc,flow/conv_tile/set_rc.tcl,$(ASAP7_FF_LIBS))
	$(call hold_cells_run,santolina_conv,$(TOP_RESULTS)/6_final.odb,constraints/santolina_conv_func.sdc,flow/santolina_conv/set_rc.tcl,$(ASAP7_FF_LIBS) $(RELEASE_TILE_FINAL)/conv_tile_fast.lib)
	@status=0; \
	python3 scripts/hold_cells_summary.py $(HOLD_BUILD)/conv_tile --level conv_tile $(if $(HOLD_CELLS_MAX),--max $(HOLD_CELLS_MAX)) \
	  > $(HOLD_BUILD)/conv_tile.txt || status=1; \
	python3 scripts/hold_cells_summary.py $(HOLD_BUILD)/santolina_conv --level santolina_conv $(if $(HOLD_CELLS_TOP_MAX),--max $(HOLD_CELLS_TOP_MAX)) \
	  > $(HOLD_BUILD)/santolina_conv.txt || status=1; \
	cat $(HOLD_BUILD)/conv_tile.txt $(HOLD_BUILD)/santolina_conv.txt; \
	exit $$status

# the routed tile with its hold cells marked, committed in doc/pictures/
.PHONY: picture-hold
picture-hold:
	test -s $(HOLD_BUILD)/conv_tile.cells.tsv || { echo "no hold cells counted in $(HOLD_BUILD): make hold-cells first"; exit 1; }
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)" PICTURE_WIDTH=480 \
	PICTURE_DEF=$(RELEASE_TILE_FINAL)/conv_tile.def PICTURE_CELLS=$(HOLD_BUILD)/conv_tile.cells.tsv \
	PICTURE_PNG=doc/pictures/conv_tile$(PICTURE_TAG)_hold_cells.png \
	  openroad -exit -no_init -no_splash flow/common/picture_hold.tcl > $(HOLD_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(HOLD_BUILD)/picture.log; exit 1; }

# the top's padded paths traced from the repair at global route to sign-off:
# a sample of every class of make hold-cells' endpoints, reported before and
# after the repair in a rerun of the global-route step from the saved clock
# tree database, then on the routed top with the extracted wires, one corner
# a session, with sign-off's constraints. needs make hold-cells first.
TRACE_BUILD := $(HOLD_BUILD)/trace
TRACE_RESULTS := $(TRACE_BUILD)/orfs/results/asap7/santolina_conv/base

# $(call trace_signoff,MODE,CORNER,LIBS)
define trace_signoff
	TRACE_DATABASE=$(TOP_RESULTS)/6_final.odb TRACE_CORNERS=$(2) TRACE_LIBS_$(shell echo $(2) | tr a-z A-Z)="$(3)" \
	TRACE_SDC=constraints/santolina_conv_$(1).sdc TRACE_RC=$(TOP_FLOW)/set_rc.tcl PLATFORM_DIR=$(ASAP7_PLATFORM) \
	TRACE_PARASITICS=$(TOP_RESULTS)/6_final.spef TRACE_ENDPOINTS=$(TRACE_BUILD)/sample.txt \
	TRACE_OUT=$(TRACE_BUILD)/signoff_$(1)_$(2).txt \
	  $(call layout_script,scripts/hold_trace.tcl) > $(TRACE_BUILD)/signoff_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(TRACE_BUILD)/signoff_$(1)_$(2).log; exit 1; }
endef

.PHONY: hold-trace
hold-trace:
	test -s $(HOLD_BUILD)/santolina_conv.endpoints.tsv || { echo "no endpoints in $(HOLD_BUILD): make hold-cells first"; exit 1; }
	rm -rf $(TRACE_BUILD)
	mkdir -p $(TRACE_RESULTS)
	python3 scripts/hold_trace_sample.py $(HOLD_BUILD)/santolina_conv.endpoints.tsv --out $(TRACE_BUILD)/sample
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TRACE_RESULTS)/
	$(call layout_step,$(TOP_FLOW)/config.mk,do-5_1_grt, \
	  WORK_HOME=$(abspath $(TRACE_BUILD)/orfs) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(abspath $(TOP_SDC)) \
	  TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_ARM_UM=$(TOP_ARM_UM) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	  PRE_GLOBAL_ROUTE_TCL=$(abspath scripts/hold_trace_hook.tcl) TRACE_FLOW_HOOK=$(abspath $(TOP_FLOW)/global_route.tcl) \
	  POST_GLOBAL_ROUTE_TCL=$(abspath scripts/hold_trace_post.tcl) TRACE_FLOW_POST_HOOK=$(abspath $(TOP_FLOW)/route_report.tcl) \
	  TRACE_ENDPOINTS=$(abspath $(TRACE_BUILD)/sample.txt) TRACE_OUT=$(abspath $(TRACE_BUILD)/flow)) \
	  > $(TRACE_BUILD)/global_route.log 2>&1 || { tail -20 $(TRACE_BUILD)/global_route.log; exit 1; }
	$(call trace_signoff,func,slow,$(ASAP7_SS_LIBS) $(TOP_TILE_VIEWS)/conv_tile_slow.lib)
	$(call trace_signoff,func,fast,$(ASAP7_FF_LIBS) $(TOP_TILE_VIEWS)/conv_tile_fast.lib)
	$(call trace_signoff,shift,slow,$(ASAP7_SS_LIBS) $(TOP_TILE_VIEWS)/conv_tile_slow.lib)
	$(call trace_signoff,shift,fast,$(ASAP7_FF_LIBS) $(TOP_TILE_VIEWS)/conv_tile_fast.lib)
	cat $(TRACE_BUILD)/signoff_func_slow.txt $(TRACE_BUILD)/signoff_func_fast.txt > $(TRACE_BUILD)/signoff_func.txt
	cat $(TRACE_BUILD)/signoff_shift_slow.txt $(TRACE_BUILD)/signoff_shift_fast.txt > $(TRACE_BUILD)/signoff_shift.txt
	python3 scripts/hold_trace.py $(TRACE_BUILD)/flow.before.txt $(TRACE_BUILD)/signoff_func.txt \
	  --shift $(TRACE_BUILD)/signoff_shift.txt \
	  --after $(TRACE_BUILD)/flow.after_repair.txt --legalized $(TRACE_BUILD)/flow.legalized.txt \
	  --classes $(TRACE_BUILD)/sample.classes.tsv > $(TRACE_BUILD)/santolina_conv.tsv
	python3 scripts/hold_trace.py --summary $(TRACE_BUILD)/santolina_conv.tsv | tee $(TRACE_BUILD)/santolina_conv.txt

# the same for the tile's padded paths, from its repair after the clock tree
# (placement estimates) to sign-off; its stage ends with that repair, so the
# legalized view is the repaired one
TILE_TRACE_BUILD := $(HOLD_BUILD)/tile_trace
TILE_TRACE_RESULTS := $(TILE_TRACE_BUILD)/results/asap7/conv_tile/base

# $(call tile_trace_signoff,MODE,CORNER,LIBS)
define tile_trace_signoff
	TRACE_DATABASE=$(RELEASE_TILE_RESULTS)/6_final.odb TRACE_CORNERS=$(2) TRACE_LIBS_$(shell echo $(2) | tr a-z A-Z)="$(3)" \
	TRACE_SDC=constraints/conv_tile_$(1).sdc TRACE_RC=flow/conv_tile/set_rc.tcl PLATFORM_DIR=$(ASAP7_PLATFORM) \
	TRACE_PARASITICS=$(RELEASE_TILE_RESULTS)/6_final.spef TRACE_ENDPOINTS=$(TILE_TRACE_BUILD)/sample.txt \
	TRACE_OUT=$(TILE_TRACE_BUILD)/signoff_$(1)_$(2).txt \
	  $(call layout_script,scripts/hold_trace.tcl) > $(TILE_TRACE_BUILD)/signoff_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(TILE_TRACE_BUILD)/signoff_$(1)_$(2).log; exit 1; }
endef

.PHONY: hold-trace-tile
hold-trace-tile:
	test -s $(HOLD_BUILD)/conv_tile.endpoints.tsv || { echo "no endpoints in $(HOLD_BUILD): make hold-cells first"; exit 1; }
	rm -rf $(TILE_TRACE_BUILD)
	mkdir -p $(TILE_TRACE_RESULTS)
	python3 scripts/hold_trace_sample.py $(HOLD_BUILD)/conv_tile.endpoints.tsv --out $(TILE_TRACE_BUILD)/sample
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_TRACE_RESULTS)/
	$(call layout_step,$(TILE_CONFIG),do-4_1_cts,$(TILE_LAYOUT_SETTINGS) WORK_HOME=$(abspath $(TILE_TRACE_BUILD)) \
	  PRE_CTS_TCL=$(abspath scripts/hold_trace_hook.tcl) TRACE_FLOW_HOOK=$(abspath flow/conv_tile/clock_gates.tcl) \
	  TRACE_ENDPOINTS=$(abspath $(TILE_TRACE_BUILD)/sample.txt) TRACE_OUT=$(abspath $(TILE_TRACE_BUILD)/flow)) \
	  > $(TILE_TRACE_BUILD)/cts.log 2>&1 || { tail -20 $(TILE_TRACE_BUILD)/cts.log; exit 1; }
	$(call tile_trace_signoff,func,slow,$(ASAP7_SS_LIBS))
	$(call tile_trace_signoff,func,fast,$(ASAP7_FF_LIBS))
	$(call tile_trace_signoff,shift,slow,$(ASAP7_SS_LIBS))
	$(call tile_trace_signoff,shift,fast,$(ASAP7_FF_LIBS))
	cat $(TILE_TRACE_BUILD)/signoff_func_slow.txt $(TILE_TRACE_BUILD)/signoff_func_fast.txt > $(TILE_TRACE_BUILD)/signoff_func.txt
	cat $(TILE_TRACE_BUILD)/signoff_shift_slow.txt $(TILE_TRACE_BUILD)/signoff_shift_fast.txt > $(TILE_TRACE_BUILD)/signoff_shift.txt
	python3 scripts/hold_trace.py $(TILE_TRACE_BUILD)/flow.before.txt $(TILE_TRACE_BUILD)/signoff_func.txt \
	  --shift $(TILE_TRACE_BUILD)/signoff_shift.txt \
	  --after $(TILE_TRACE_BUILD)/flow.after_repair.txt --legalized $(TILE_TRACE_BUILD)/flow.after_repair.txt \
	  --classes $(TILE_TRACE_BUILD)/sample.classes.tsv > $(TILE_TRACE_BUILD)/conv_tile.tsv
	python3 scripts/hold_trace.py --summary $(TILE_TRACE_BUILD)/conv_tile.tsv | tee $(TILE_TRACE_BUILD)/conv_tile.txt

# the routed top with its hold cells marked, committed in doc/pictures/
.PHONY: picture-hold-top
picture-hold-top:
	test -s $(HOLD_BUILD)/santolina_conv.cells.tsv || { echo "no hold cells counted in $(HOLD_BUILD): make hold-cells first"; exit 1; }
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(RELEASE_TILE_FINAL)/conv_tile.lef" PICTURE_WIDTH=560 \
	PICTURE_DEF=$(RELEASE_TOP_FINAL)/santolina_conv.def PICTURE_CELLS=$(HOLD_BUILD)/santolina_conv.cells.tsv \
	PICTURE_PNG=doc/pictures/santolina_conv$(PICTURE_TAG)_hold_cells.png \
	  openroad -exit -no_init -no_splash flow/common/picture_hold.tcl > $(HOLD_BUILD)/picture_top.log 2>&1 \
	  || { tail -20 $(HOLD_BUILD)/picture_top.log; exit 1; }
