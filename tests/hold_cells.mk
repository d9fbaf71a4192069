include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build
HOLD_BUILD := $(BUILD)/hold_cells

# hold cells of both routed levels by what they pad, with each padded path's
# slack at the fast corner once they are taken out, in
# $(BUILD)/hold_cells/LEVEL.txt. release 1.3 holds a tile to HOLD_CELLS_MAX.
HOLD_CELLS_MAX ?=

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
	python3 scripts/hold_cells_summary.py $(HOLD_BUILD)/santolina_conv --level santolina_conv > $(HOLD_BUILD)/santolina_conv.txt || status=1; \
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
