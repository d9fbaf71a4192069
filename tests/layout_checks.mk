include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

BUILD ?= build
LAYOUT_CHECKS_BUILD := $(BUILD)/layout_checks
LAYOUT_CHECK_TILE_DEF ?= $(RELEASE_TILE_FINAL)/conv_tile.def
LAYOUT_CHECK_TOP_DEF ?= $(RELEASE_TOP_FINAL)/santolina_conv.def
LAYOUT_CHECK_TILE_LEF ?= $(RELEASE_TILE_FINAL)/conv_tile.lef

.PHONY: layout-checks

# utilization, channels, SLVT share and layers of both routed levels. the
# DEFs are not prerequisites, so the check never starts a flow, and a missing
# DEF fails it.
layout-checks:
	@mkdir -p $(LAYOUT_CHECKS_BUILD)
	@status=0; \
	CHECK_DEF=$(LAYOUT_CHECK_TILE_DEF) CHECK_LEFS="$(TILE_LEFS)" \
	  $(call layout_script,scripts/check_layout.tcl) > $(LAYOUT_CHECKS_BUILD)/conv_tile.log 2>&1 || status=1; \
	CHECK_DEF=$(LAYOUT_CHECK_TOP_DEF) CHECK_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(LAYOUT_CHECK_TILE_LEF)" \
	  $(call layout_script,scripts/check_layout.tcl) > $(LAYOUT_CHECKS_BUILD)/santolina_conv.log 2>&1 || status=1; \
	grep -h -v '^read \|^\[INFO\|^generated-by' $(LAYOUT_CHECKS_BUILD)/conv_tile.log $(LAYOUT_CHECKS_BUILD)/santolina_conv.log; \
	exit $$status
