TOP_FLOW := flow/santolina_conv
TOP_BUILD := $(abspath $(BUILD)/santolina_conv)
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/santolina_conv/base
TOP_VIEWS := $(TOP_BUILD)/views

TOP_RTL := rtl/santolina_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
           $(sort $(wildcard rtl/top/*.sv)) rtl/tile/conv_tile.sv
TOP_SDC := constraints/santolina_conv_func.sdc
TOP_SETTINGS := $(TOP_FLOW)/config.mk $(TOP_FLOW)/set_rc.tcl
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,geometry.tcl pins.tcl floorplan.tcl tiles.tcl pdn.tcl)
TOP_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

# the tile's placed database and constraints, for its views; the database is
# named by its full path, so that a top target never starts the tile's flow
TILE_PLACED ?= $(abspath $(BUILD)/conv_tile/results/asap7/conv_tile/base/3_place.odb)
TILE_SDC ?= constraints/conv_tile_func.sdc

asap7_corner_libs = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TILE_CORNER_slow := SS
TILE_CORNER_typical := TT
TILE_CORNER_fast := FF

top_layout = $(call layout_step,$(TOP_FLOW)/config.mk,$(1), \
  WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(abspath $(TOP_SDC)) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc) \
  > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }

.PHONY: top-synth top-views top-floorplan top-place top-early

top-synth: $(TOP_BUILD)/synth/santolina_conv.v
top-views: $(TOP_VIEWS)/conv_tile.lef
top-floorplan: $(TOP_BUILD)/def/2_floorplan.def
top-place: $(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/def/$(stage).def) $(TOP_BUILD)/reports/place.txt
top-early: $(TOP_BUILD)/early/santolina_conv.def

# synthesis, the tile a black box
$(TOP_BUILD)/synth/santolina_conv.v: $(TOP_RTL) $(TOP_SDC)
	$(call synthesize,santolina_conv,$(TOP_BUILD)/synth,$(TOP_RTL),$(TOP_SDC),conv_tile,$(ASAP7_DONT_USE))

# tile views, one corner a session
$(TOP_VIEWS)/conv_tile.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TOP_VIEWS)/conv_tile_%.lib: $(TILE_PLACED) $(TOP_VIEWS)/conv_tile.sdc $(TOP_FLOW)/tile_views.tcl
	TILE_CORNER=$* TILE_VIEWS_DIR=$(TOP_VIEWS) TILE_ODB=$(abspath $(TILE_PLACED)) \
	TILE_VIEWS_SDC=$(TOP_VIEWS)/conv_tile.sdc PLATFORM_DIR=$(ASAP7_PLATFORM) \
	TILE_LIB_FILES="$(call asap7_corner_libs,$(TILE_CORNER_$*))" \
	$(call layout_script,$(TOP_FLOW)/tile_views.tcl) > $(TOP_VIEWS)/conv_tile_$*.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/conv_tile_$*.log; exit 1; }

$(TOP_VIEWS)/conv_tile.lef: $(TOP_VIEWS)/conv_tile_slow.lib $(TOP_VIEWS)/conv_tile_typical.lib \
                            $(TOP_VIEWS)/conv_tile_fast.lib
	test -s $@ && touch $@

# die from the tile's size
$(TOP_BUILD)/outline.mk: $(TOP_VIEWS)/conv_tile.lef $(TOP_FLOW)/outline.py
	python3 $(TOP_FLOW)/outline.py $< > $@

# layout steps
$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/santolina_conv.v $(TOP_SDC) $(TOP_VIEWS)/conv_tile.lef $(TOP_SETTINGS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/santolina_conv.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_layout,do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/outline.mk $(TOP_FLOORPLAN_HOOKS)
	$(call top_layout,do-floorplan)

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS)
	$(call top_layout,do-place)

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FLOW)/repair.tcl
	$(call top_layout,do-3_6_place_repair_timing)

$(foreach stage,3_3_place_gp 3_4_place_resized,$(eval $(TOP_RESULTS)/$(stage).odb: $(TOP_RESULTS)/3_5_place_dp.odb))

$(TOP_BUILD)/def/%.def: $(TOP_RESULTS)/%.odb
	mkdir -p $(@D)
	DATABASE=$< DEF=$@ $(call layout_script,flow/common/write_def.tcl) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

# placed timing, size and use of the spine and channels
$(TOP_BUILD)/reports/place.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_VIEWS)/conv_tile_slow.lib \
                                $(TOP_FLOW)/report_place.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(ASAP7_PLATFORM) \
	LAYOUT_LIBS="$(ASAP7_SS_LIBS) $(TOP_VIEWS)/conv_tile_slow.lib" LAYOUT_REPORTS=$(@D) \
	$(call layout_script,$(TOP_FLOW)/report_place.tcl) > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	cat $@

# constraints check before routing, on the floorplan with its taps, beside
# the synthesized netlist and the tile's views
$(TOP_BUILD)/early/santolina_conv.def: $(TOP_BUILD)/def/2_floorplan.def
	mkdir -p $(@D)
	cp $< $@
	@echo "early layout: $@"

# feed points of the sign-off drop analysis, written into the flow folder
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/def/2_floorplan.def
	python3 $(TOP_FLOW)/bumps.py $< $(TOP_FLOW)/power_sources.toml
