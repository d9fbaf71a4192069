TOP_FLOW := flow/santolina_conv
TOP_BUILD := $(abspath $(BUILD)/santolina_conv)
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/santolina_conv/base
TOP_VIEWS := $(TOP_BUILD)/views

# releases 1.0 to 1.5 build from release 1.1's sources (eco/sources.mk),
# release 1.6 from the present ones (TOP_SOURCES=.)
TOP_SOURCES ?= $(R11_SOURCES)
TOP_RTL := $(addprefix $(TOP_SOURCES)/,rtl/santolina_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
           $(sort $(wildcard rtl/top/*.sv)) rtl/tile/conv_tile.sv)
TOP_SDC := constraints/santolina_conv_func.sdc
TOP_SETTINGS := $(TOP_FLOW)/config.mk $(TOP_FLOW)/set_rc.tcl $(TOP_ESTIMATES_TCL) $(LAYOUT_HOLD_REPAIR_TCL) \
	$(if $(PORT_REFERENCE_BY_CORNER),flow/common/port_references.tcl flow/common/port_slack.tcl) $(PORT_OUTPUT_TIMING_TCL)
TOP_OPEN_EXTRACTION := $(if $(ROUTED_EXTRACTION),flow/common/open_extraction.tcl flow/common/extract_open.tcl)
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,geometry.tcl pins.tcl floorplan.tcl scan_swap.tcl tiles.tcl pdn.tcl)
TOP_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

# the tile's placed database and constraints, for its views; the database is
# named by its full path, so that a top target never starts the tile's flow
TILE_PLACED ?= $(abspath $(BUILD)/conv_tile/results/asap7/conv_tile/base/3_place.odb)
TILE_SDC ?= constraints/conv_tile_func.sdc

# the routed tile's views replace the placed ones as soon as all of them exist
TILE_ROUTED := $(abspath $(BUILD)/conv_tile/final)
TILE_ROUTED_VIEWS := $(addprefix $(TILE_ROUTED)/,conv_tile.lef conv_tile.gds \
  conv_tile_slow.lib conv_tile_typical.lib conv_tile_fast.lib)
ifeq ($(words $(wildcard $(TILE_ROUTED_VIEWS))),5)
TOP_TILE_VIEWS := $(TILE_ROUTED)
else
TOP_TILE_VIEWS := $(TOP_VIEWS)
endif
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/conv_tile.lef

asap7_corner_libs = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TILE_CORNER_slow := SS
TILE_CORNER_typical := TT
TILE_CORNER_fast := FF

# clock tree bounds in ps: port registers within 30 ps of the mean arrival,
# and clock-pin slew at the slow corner that stays under 60 ps at the typical
# one. the trees behind the clock gates come first (gated_trees.tcl), so the
# flow's own tree step starts from the clock ports alone.
TOP_CLOCK_MAX_SKEW := 40
TOP_CLOCK_MAX_SLEW := 75
TOP_GATED_CTS_ARGS := $(call layout_cts_args,$(TOP_CLOCK_MAX_SKEW),$(TOP_CLOCK_MAX_SLEW))
TOP_CTS_ARGS := $(TOP_GATED_CTS_ARGS) -clk_nets {clk ring_clk}

# one or more flow steps, logged under the first step's name or under NAME
# $(call top_layout,STEPS[,NAME])
top_layout = start=$$(date +%s); \
  $(call layout_step,$(TOP_FLOW)/config.mk,$(1), \
  WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_ARM_UM=$(TOP_ARM_UM) DONT_USE_CELLS='$(ASAP7_DONT_USE)' CTS_ARGS='$(TOP_CTS_ARGS)' TOP_GATED_CTS_ARGS='$(TOP_GATED_CTS_ARGS)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc) \
  > $(TOP_BUILD)/$(or $(2),$(1)).log 2>&1 || { tail -30 $(TOP_BUILD)/$(or $(2),$(1)).log; exit 1; }; \
  echo "$(or $(2),$(1)) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/times.txt

.PHONY: top-synth top-views top-floorplan top-place top-early

top-synth: $(TOP_BUILD)/synth/santolina_conv.v
top-views: $(TOP_VIEWS)/conv_tile.lef
top-floorplan: $(TOP_BUILD)/def/2_floorplan.def
top-place: $(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/def/$(stage).def) $(TOP_BUILD)/reports/place.txt
top-early: $(TOP_BUILD)/early/santolina_conv.def

# synthesis, the tile a black box
TOP_REGISTER_NAMES := $(TOP_FLOW)/register_names.txt

$(TOP_BUILD)/synth/santolina_conv.v: $(TOP_RTL) $(TOP_SDC) $(TOP_REGISTER_NAMES)
	$(call synthesize,santolina_conv,$(TOP_BUILD)/synth,$(TOP_RTL),$(TOP_SDC),conv_tile,$(ASAP7_DONT_USE),$(TOP_REGISTER_NAMES))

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

# die from the tile's size and the spine's width; each notch arm is TOP_ARM_UM
# wide and the west and south arms twice that, so the hub at the notch corner
# is a square of twice that side
TOP_ARM_UM ?= 12

# the setting's value, rewritten only when it changes
$(TOP_BUILD)/arm.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP_ARM_UM)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the chain order (TOP_SCAN_ORDER) and the setup and hold margins of repair
# (TOP_SETUP_SLACK_MARGIN, TOP_HOLD_SLACK_MARGIN), rewritten only when they change
TOP_SCAN_ORDER ?= wedges

$(TOP_BUILD)/scan_order.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP_SCAN_ORDER) $(TOP_SETUP_SLACK_MARGIN) $(TOP_HOLD_SLACK_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/outline.mk: $(TOP_TILE_LEF) $(TOP_FLOW)/outline.py $(TOP_BUILD)/arm.txt
	python3 $(TOP_FLOW)/outline.py $< $(TOP_ARM_UM) > $@

# layout steps
$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth/santolina_conv.v $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_SETTINGS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/santolina_conv.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_layout,do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/outline.mk $(TOP_FLOORPLAN_HOOKS)
	$(call top_layout,do-floorplan)

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) $(TOP_FLOW)/scan_stitch.tcl \
                              flow/common/scan.tcl $(TOP_BUILD)/scan_order.txt
	$(call top_layout,do-place)

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FLOW)/repair.tcl flow/common/electrical.tcl
	$(call top_layout,do-3_6_place_repair_timing)

$(foreach stage,3_3_place_gp 3_4_place_resized,$(eval $(TOP_RESULTS)/$(stage).odb: $(TOP_RESULTS)/3_5_place_dp.odb))

$(TOP_BUILD)/def/%.def: $(TOP_RESULTS)/%.odb
	mkdir -p $(@D)
	DATABASE=$< DEF=$@ $(call layout_script,flow/common/write_def.tcl) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

# placed timing, size and use of the spine and channels
$(TOP_BUILD)/reports/place.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_TILE_VIEWS)/conv_tile_slow.lib \
                                $(TOP_FLOW)/report_place.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SDC=$(abspath $(TOP_SDC)) PLATFORM_DIR=$(ASAP7_PLATFORM) \
	LAYOUT_LIBS="$(ASAP7_SS_LIBS) $(TOP_TILE_VIEWS)/conv_tile_slow.lib" LAYOUT_REPORTS=$(@D) \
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

# the post-placement repair writes its own database, which the tree starts from
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

# clock trees, then timing repair against the port budgets of the built tree
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/gated_trees.tcl $(TOP_FLOW)/gate_clones.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/repair_constraints.tcl $(TOP_FLOW)/corners.tcl
	$(call top_layout,do-4_1_cts do-4_cts,cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route_report.tcl tools/top_route.tcl \
	flow/common/electrical.tcl
	$(call top_layout,do-5_1_grt,global_route)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/route_repair.tcl $(TOP_FLOW)/repair_constraints.tcl $(LAYOUT_ROUTED_REPAIR_TCL) \
	$(TOP_OPEN_EXTRACTION) $(OPEN_ROUTED_REPAIR_TCL)
	$(call top_layout,do-5_2_route,detail_route)

# filler cells in every free site
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_2_route.odb
	$(call top_layout,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc,fill)

# final database, netlist, extraction and timing at each corner
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb $(TOP_FLOW)/final_timing.tcl flow/common/electrical.tcl $(TOP_OPEN_EXTRACTION)
	$(call top_layout,do-6_report,final_report)

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb

# the tile's GDS is merged in, so the routed tile's views must be in use
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	test "$(TOP_TILE_VIEWS)" = "$(TILE_ROUTED)" || { echo "the routed tile's GDS is missing"; exit 1; }
	$(call top_layout,do-gds,gds)

TOP_FINAL := $(TOP_BUILD)/final

# the DEF and netlist have no recipe of their own, so make may keep their old
# dates after a new final database; the copies follow the database too
$(TOP_FINAL)/santolina_conv.def: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb
$(TOP_FINAL)/santolina_conv.v: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.odb
$(TOP_FINAL)/santolina_conv.gds: $(TOP_RESULTS)/6_final.gds
$(TOP_FINAL)/santolina_conv.def $(TOP_FINAL)/santolina_conv.v $(TOP_FINAL)/santolina_conv.gds:
	mkdir -p $(@D)
	cp $< $@

.PHONY: top-route top-final top-views-final top-scan-check

top-route: $(TOP_RESULTS)/5_1_grt.odb
	cat $(TOP_BUILD)/orfs/reports/asap7/santolina_conv/base/5_1_grt_corners.rpt

top-final: $(TOP_FINAL)/santolina_conv.def $(TOP_FINAL)/santolina_conv.v $(TOP_FINAL)/santolina_conv.gds
	cat $(TOP_BUILD)/orfs/reports/asap7/santolina_conv/base/6_final_corners.rpt

# views, one corner a session, from constraints without the driving cell
# that the timing model would count into every arc
TOP_VIEW_CORNERS := slow typical fast
TOP_LIBS_slow := $(ASAP7_SS_LIBS)
TOP_LIBS_typical := $(ASAP7_TT_LIBS)
TOP_LIBS_fast := $(ASAP7_FF_LIBS)

$(TOP_FINAL)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define top_view_rules
$(TOP_FINAL)/santolina_conv_$(1).lib: $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/views.sdc $(TOP_FLOW)/views.tcl $(TOP_OPEN_EXTRACTION)
	mkdir -p $(TOP_FINAL)
	VIEW_CORNER=$(1) VIEW_LIBS="$(TOP_LIBS_$(1)) $(TOP_TILE_VIEWS)/conv_tile_$(1).lib" \
	VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_FINAL)/views.sdc \
	VIEW_RC=$(TOP_FLOW)/set_rc.tcl PLATFORM_DIR=$(ASAP7_PLATFORM) \
	VIEW_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules VIEW_DIR=$(TOP_FINAL) \
	ROUTED_EXTRACTION=$(ROUTED_EXTRACTION) EXTRACT_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_TILE_LEF)" \
	  $(call layout_script,$(TOP_FLOW)/views.tcl) > $(TOP_FINAL)/views_$(1).log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/views_$(1).log; rm -f $$@; exit 1; }

$(TOP_FINAL)/santolina_conv_$(1).spef: $(TOP_FINAL)/santolina_conv_$(1).lib
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view_rules,$(corner))))

$(TOP_FINAL)/santolina_conv.lef: $(TOP_FINAL)/santolina_conv_slow.lib

$(TOP_FINAL)/santolina_conv.sdc: constraints/santolina_conv_func.sdc
$(TOP_FINAL)/santolina_conv_shift.sdc: constraints/santolina_conv_shift.sdc
$(TOP_FINAL)/santolina_conv.sdc $(TOP_FINAL)/santolina_conv_shift.sdc:
	mkdir -p $(@D)
	cp $< $@

top-views-final: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL)/santolina_conv_$(corner).lib \
                   $(TOP_FINAL)/santolina_conv_$(corner).spef) \
                 $(TOP_FINAL)/santolina_conv.lef $(TOP_FINAL)/santolina_conv.sdc $(TOP_FINAL)/santolina_conv_shift.sdc
	ls $(TOP_FINAL)

# every chain whole from its scan input to its gated scan output
top-scan-check: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW)/check_scan.tcl
	mkdir -p $(TOP_BUILD)/reports
	SCAN_DATABASE=$< SCAN_REPORT=$(TOP_BUILD)/reports/scan_chains.txt \
	SCAN_FIRST_CHAIN=144 SCAN_CLOCKS="clk 16 ring_clk 1" SCAN_MAX_FLOPS=500 \
	  $(call layout_script,$(TOP_FLOW)/check_scan.tcl) > $(TOP_BUILD)/reports/scan_chains.log 2>&1; \
	  status=$$?; cat $(TOP_BUILD)/reports/scan_chains.txt; exit $$status

# equivalence of the synthesized top with its RTL, the tiles compared at
# their pins, in functional mode. the sign-off command's own check proves the
# routed netlist equal to this one.
TOP_EQUIV := $(TOP_BUILD)/equivalence

.PHONY: top-equivalence
top-equivalence: $(TOP_RESULTS)/1_synth.odb
	@rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	@$(call equivalence_reference,santolina_conv,$(TOP_EQUIV)/in/ref.v,$(TOP_RTL),scan_out,conv_tile) \
	  > $(TOP_EQUIV)/reference.log 2>&1 || { tail -20 $(TOP_EQUIV)/reference.log; exit 1; }
	@DATABASE=$(TOP_RESULTS)/1_synth.odb NETLIST=$(TOP_EQUIV)/in/net.v REMOVED_PORTS=scan_out \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(TOP_EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(TOP_EQUIV)/netlist.log; exit 1; }
	@cp -r $(TOP_BUILD)/synth/stages $(TOP_EQUIV)/in/stages
	$(call equivalence,$(TOP_EQUIV),santolina_conv,clk ring_clk,scan_en: 0,boxes,rst_n: 0$(tools_comma) ring_rst_n: 0)
