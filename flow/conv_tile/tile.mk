include $(dir $(lastword $(MAKEFILE_LIST)))../../tools/tools.mk

BUILD ?= build
TILE := conv_tile
TILE_CONFIG := flow/conv_tile/config.mk
TILE_BUILD := $(BUILD)/conv_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/conv_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs/stages

# the flow builds release 1.0's database from release 1.0's RTL (eco/sources.mk);
# the 1.15 GHz grade of release 1.2 and releases 1.3 to 1.5 build from
# release 1.1's (TILE_SOURCES=$(R11_SOURCES)), release 1.6 from the present
# RTL (TILE_SOURCES=.)
TILE_SOURCES ?= $(FROZEN_SOURCES)
TILE_RTL := $(addprefix $(TILE_SOURCES)/,rtl/santolina_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)))
TILE_SDC := constraints/conv_tile_func.sdc
TILE_SDC_FILES := constraints/conv_tile_func.sdc constraints/conv_tile_shift.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/conv_tile.v
TILE_CLOCKS := clk ring_clk
TILE_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)
TILE_FINAL := $(TILE_BUILD)/final
OPEN_EXTRACTION_FILES := flow/common/open_extraction.tcl flow/common/extract_open.tcl

# clock tree bounds in ps: skew within 30 ps of the mean at the port
# registers, and a slew aim at the register clock pins at the slow corner.
# the builder's own aim of 37.5 ps left some leaves at 61 ps at the typical
# corner after routing, where 60 is allowed.
TILE_CLOCK_MAX_SKEW := 40
TILE_CLOCK_SLEW_AIM := 30
TILE_CTS_ARGS := $(call layout_cts_args,$(TILE_CLOCK_MAX_SKEW),$(TILE_CLOCK_SLEW_AIM))
TILE_LAYOUT_SETTINGS := WORK_HOME=$(abspath $(TILE_BUILD)) DONT_USE_CELLS='$(ASAP7_DONT_USE)' CTS_ARGS='$(TILE_CTS_ARGS)'

# a speed grade's period (CLK_PERIOD_PS) and gate-input budget
# (TILE_GATE_OUTSIDE_PCT), both read by the constraints, its hold margin
# (TILE_HOLD_SLACK_MARGIN), rows (TILE_ROWS), pins (TILE_PIN_DEF), the
# release 1.3 input hold budget (TILE_INPUT_MIN_PCT) and chain order
# (TILE_SCAN_ORDER) and release 1.4's electrical repair of held nets
# (ELECTRICAL_ALL_NETS) and hold repair (LAYOUT_HOLD_REPAIR_TCL) come from
# the command line, which hands them to
# every step; every stage runs again when they change
TILE_GRADE_SETTINGS := $(CLK_PERIOD_PS) $(TILE_GATE_OUTSIDE_PCT) $(TILE_HOLD_SLACK_MARGIN) $(TILE_ROWS) $(TILE_PIN_DEF) \
	$(TILE_INPUT_MIN_PCT) $(TILE_SCAN_ORDER) $(ELECTRICAL_ALL_NETS) $(LAYOUT_HOLD_REPAIR_TCL) \
	$(LAYOUT_ROUTED_REPAIR_TCL) $(TILE_ESTIMATES_TCL) $(TILE_SETUP_SLACK_MARGIN) $(PORT_REFERENCE_BY_CORNER) \
	$(PORT_OUTPUT_TIMING_TCL) $(ROUTED_EXTRACTION) $(OPEN_ROUTED_REPAIR_TCL) $(TILE_OPEN_HOLD_MARGIN)

.PHONY: tile-synth tile-place tile-check tile-equivalence tile-early tile-final tile-views FORCE

# a stage runs again only when the content of its inputs changes: it depends on
# a stamp with the sums of its inputs and settings, which is rewritten only when
# these differ from the last run
$(TILE_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TILE_$*_INPUTS); echo "$(strip $(TILE_$*_SETTINGS) $(TILE_GRADE_SETTINGS))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(TILE_STAMPS)/synth.sum: $(TILE_RTL)
$(TILE_STAMPS)/floorplan.sum: $(TILE_NETLIST)
$(TILE_STAMPS)/place_skip_io.sum: $(TILE_RESULTS)/2_floorplan.odb
$(TILE_STAMPS)/place_pins.sum: $(TILE_RESULTS)/3_1_place_gp_skip_io.odb
$(TILE_STAMPS)/place_global.sum: $(TILE_RESULTS)/3_2_place_iop.odb
$(TILE_STAMPS)/place_repair.sum: $(TILE_RESULTS)/3_3_place_gp.odb
$(TILE_STAMPS)/place_detail.sum: $(TILE_RESULTS)/3_4_place_resized.odb
$(TILE_STAMPS)/cts.sum: $(TILE_RESULTS)/3_place.odb
$(TILE_STAMPS)/global_route.sum: $(TILE_RESULTS)/4_cts.odb
$(TILE_STAMPS)/detail_route.sum: $(TILE_RESULTS)/5_1_grt.odb
$(TILE_STAMPS)/fill.sum: $(TILE_RESULTS)/5_2_route.odb
$(TILE_STAMPS)/final_report.sum: $(TILE_RESULTS)/6_1_fill.odb
$(TILE_STAMPS)/gds.sum: $(TILE_RESULTS)/6_final.odb

# runs one stage of the flow, logs it and writes the stage's DEF beside its database
# $(call tile_layout_stage,NAME,TARGETS,DATABASE[,SETTINGS])
define tile_layout_stage
	@mkdir -p $(TILE_LOGS)
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	$(call layout_step,$(TILE_CONFIG),$(2),$(TILE_LAYOUT_SETTINGS) $(4)) > $(TILE_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(TILE_LOGS)/$(1).log; rm -f $(TILE_RESULTS)/$(3).odb; exit 1; }; \
	DATABASE=$(TILE_RESULTS)/$(3).odb DEF=$(TILE_RESULTS)/$(3).def \
	  $(call layout_script,flow/common/write_def.tcl) >> $(TILE_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/$(1).log; rm -f $(TILE_RESULTS)/$(3).odb; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_LOGS)/times.txt
endef

# synthesis
TILE_synth_INPUTS = $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk
TILE_synth_SETTINGS = $(ASAP7_DONT_USE)

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_STAMPS)/synth.sum
	@mkdir -p $(TILE_LOGS)
	@echo "tile: synthesis"
	@start=$$(date +%s); \
	$(call synthesize,$(TILE),$(TILE_BUILD)/synth,$(TILE_RTL),$(TILE_SDC),,$(ASAP7_DONT_USE)); \
	echo "synthesis $$(( $$(date +%s) - start )) s" >> $(TILE_LOGS)/times.txt
	@grep -v '^#' $(TILE_BUILD)/synth/results.txt | head -4
	@cat $(TILE_BUILD)/synth/flavours.txt

# floorplan: outline, scan flops, taps and grid
TILE_COMMON_INPUTS = $(TILE_CONFIG) flow/conv_tile/set_rc.tcl flow/common/scan.tcl flow/common/write_def.tcl \
	tools/tools.mk flow/common/asap7.mk $(LAYOUT_HOLD_REPAIR_TCL) $(TILE_ESTIMATES_TCL) \
	$(if $(PORT_REFERENCE_BY_CORNER),flow/common/port_references.tcl flow/common/port_slack.tcl) $(PORT_OUTPUT_TIMING_TCL) \
	$(if $(ROUTED_EXTRACTION),$(OPEN_EXTRACTION_FILES)) $(OPEN_ROUTED_REPAIR_TCL)
TILE_floorplan_INPUTS = $(TILE_NETLIST) $(TILE_SDC) $(TILE_COMMON_INPUTS) \
	flow/conv_tile/outline.tcl flow/conv_tile/scan_swap.tcl flow/conv_tile/pdn.tcl
TILE_floorplan_SETTINGS = $(ASAP7_DONT_USE)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sum
	@mkdir -p $(TILE_RESULTS)
	@cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	@cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call tile_layout_stage,floorplan,do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,2_floorplan)

# first global placement: slicing, then scan stitching by location
TILE_place_skip_io_INPUTS = $(TILE_RESULTS)/2_floorplan.odb $(TILE_COMMON_INPUTS) \
	flow/conv_tile/slicing.tcl flow/conv_tile/scan_stitch.tcl

$(TILE_RESULTS)/3_1_place_gp_skip_io.odb: $(TILE_STAMPS)/place_skip_io.sum
	$(call tile_layout_stage,place_skip_io,do-3_1_place_gp_skip_io,3_1_place_gp_skip_io)

# pins
TILE_place_pins_INPUTS = $(TILE_RESULTS)/3_1_place_gp_skip_io.odb $(TILE_COMMON_INPUTS) flow/conv_tile/pins.tcl $(TILE_PIN_DEF)

$(TILE_RESULTS)/3_2_place_iop.odb: $(TILE_STAMPS)/place_pins.sum
	$(call tile_layout_stage,place_pins,do-3_2_place_iop,3_2_place_iop)

# global placement, then the constraint, supply and macro checks
TILE_place_global_INPUTS = $(TILE_RESULTS)/3_2_place_iop.odb $(TILE_SDC_FILES) $(TILE_COMMON_INPUTS) \
	flow/conv_tile/flow_checks.tcl

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/place_global.sum
	$(call tile_layout_stage,place_global,do-3_3_place_gp,3_3_place_gp)

# electrical and timing repair
TILE_place_repair_INPUTS = $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_COMMON_INPUTS) flow/conv_tile/repair.tcl

$(TILE_RESULTS)/3_4_place_resized.odb: $(TILE_STAMPS)/place_repair.sum
	$(call tile_layout_stage,place_repair,do-3_4_place_resized,3_4_place_resized)

# detailed placement
TILE_place_detail_INPUTS = $(TILE_RESULTS)/3_4_place_resized.odb $(TILE_COMMON_INPUTS)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place_detail.sum
	$(call tile_layout_stage,place_detail,do-3_5_place_dp do-3_place do-3_place.sdc,3_place)

# clock trees, then timing repair against the port budgets of the built tree;
# TILE_CTS_ROOT=centroid puts the core clock's gates at the centroid of their
# registers first (clock_gates.tcl), unset it leaves them where placed
TILE_cts_INPUTS = $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(TILE_COMMON_INPUTS) \
	flow/conv_tile/clock_gates.tcl flow/conv_tile/cts.tcl flow/conv_tile/corners.tcl
TILE_cts_SETTINGS = $(TILE_CTS_ARGS) $(TILE_CTS_ROOT)

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sum
	$(call tile_layout_stage,cts,do-4_1_cts do-4_cts,4_cts)

# global route, which stops on overflow or on a setup miss past the gate
TILE_global_route_INPUTS = $(TILE_RESULTS)/4_cts.odb $(TILE_COMMON_INPUTS) \
	flow/conv_tile/global_route.tcl flow/conv_tile/route_gate.tcl flow/conv_tile/corners.tcl \
	flow/common/electrical.tcl

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/global_route.sum
	$(call tile_layout_stage,global_route,do-5_1_grt,5_1_grt)

TILE_detail_route_INPUTS = $(TILE_RESULTS)/5_1_grt.odb $(TILE_COMMON_INPUTS) flow/conv_tile/route_repair.tcl \
	$(LAYOUT_ROUTED_REPAIR_TCL)

$(TILE_RESULTS)/5_2_route.odb: $(TILE_STAMPS)/detail_route.sum
	$(call tile_layout_stage,detail_route,do-5_2_route,5_2_route)

# filler cells in every free site
TILE_fill_INPUTS = $(TILE_RESULTS)/5_2_route.odb $(TILE_COMMON_INPUTS)

$(TILE_RESULTS)/6_1_fill.odb: $(TILE_STAMPS)/fill.sum
	$(call tile_layout_stage,fill,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc,6_1_fill)

# final database, netlist, extraction and timing at each corner, with the
# timer set as sign-off's for gates that take one net on two inputs
TILE_final_report_INPUTS = $(TILE_RESULTS)/6_1_fill.odb $(TILE_COMMON_INPUTS) \
	flow/conv_tile/final_timing.tcl flow/conv_tile/corners.tcl tools/timer.tcl \
	flow/common/electrical.tcl

$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/final_report.sum
	$(call tile_layout_stage,final_report,do-6_report,6_final,$(layout_timer))

$(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.odb

# the merge streams the DEF of the results folder, from which the
# technology file's LEF paths count
TILE_gds_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_CONFIG) tools/tools.mk

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/gds.sum
	@echo "tile: gds"
	@start=$$(date +%s); \
	$(call layout_step,$(TILE_CONFIG),do-gds,$(TILE_LAYOUT_SETTINGS)) > $(TILE_LOGS)/gds.log 2>&1 \
	  || { tail -40 $(TILE_LOGS)/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(TILE_LOGS)/times.txt

$(TILE_FINAL)/conv_tile.def: $(TILE_RESULTS)/6_final.odb
$(TILE_FINAL)/conv_tile.v: $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.odb
$(TILE_FINAL)/conv_tile.gds: $(TILE_RESULTS)/6_final.gds
$(TILE_FINAL)/conv_tile.def $(TILE_FINAL)/conv_tile.v $(TILE_FINAL)/conv_tile.gds:
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final$(suffix $@) $@

# the sliced flops, still on their sites after the tree, the repairs and routing
$(TILE_BUILD)/reports/check_slicing_routed.log: $(TILE_FINAL)/conv_tile.def scripts/check_slicing.tcl
	@mkdir -p $(@D)
	@CHECK_SITES=$(TILE_RESULTS)/slicing_sites.tsv CHECK_DEF=$< CHECK_LEFS="$(TILE_LEFS)" \
	  $(call layout_script,scripts/check_slicing.tcl) > $@.new 2>&1 || { grep FAILED $@.new; exit 1; }
	@mv $@.new $@

tile-final: $(TILE_FINAL)/conv_tile.def $(TILE_FINAL)/conv_tile.v $(TILE_FINAL)/conv_tile.gds \
            $(TILE_BUILD)/reports/check_slicing_routed.log
	@head -8 $(TILE_BUILD)/reports/asap7/conv_tile/base/6_final_corners.rpt
	@tail -1 $(TILE_BUILD)/reports/check_slicing_routed.log

# views for the top, one corner a session, from the constraints without the
# driving cell that the timing model would count into every arc
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow typical fast
TILE_LIBS_slow := $(ASAP7_SS_LIBS)
TILE_LIBS_typical := $(ASAP7_TT_LIBS)
TILE_LIBS_fast := $(ASAP7_FF_LIBS)

$(TILE_VIEWS)/conv_tile.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define tile_view_rules
TILE_views_$(1)_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/conv_tile.sdc \
	flow/conv_tile/views.tcl flow/conv_tile/set_rc.tcl tools/tools.mk \
	$(if $(ROUTED_EXTRACTION),$(OPEN_EXTRACTION_FILES))

$(TILE_STAMPS)/views_$(1).sum: $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/conv_tile.sdc

$(TILE_FINAL)/conv_tile_$(1).lib: $(TILE_STAMPS)/views_$(1).sum
	@mkdir -p $(TILE_FINAL) $(TILE_LOGS)
	@echo "tile: views at the $(1) corner"
	@start=$$$$(date +%s); \
	VIEW_CORNER=$(1) VIEW_LIBS="$(TILE_LIBS_$(1))" VIEW_DATABASE=$(TILE_RESULTS)/6_final.odb \
	VIEW_SDC=$(TILE_VIEWS)/conv_tile.sdc VIEW_RC=flow/conv_tile/set_rc.tcl PLATFORM_DIR=$(ASAP7_PLATFORM) \
	VIEW_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules VIEW_DIR=$(TILE_FINAL) \
	ROUTED_EXTRACTION=$(ROUTED_EXTRACTION) EXTRACT_LEFS="$(TILE_LEFS)" \
	  $(call layout_script,flow/conv_tile/views.tcl) > $(TILE_LOGS)/views_$(1).log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/views_$(1).log; rm -f $$@; exit 1; }; \
	echo "views_$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE_LOGS)/times.txt

$(TILE_FINAL)/conv_tile_$(1).spef: $(TILE_FINAL)/conv_tile_$(1).lib
endef
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_view_rules,$(corner))))

$(TILE_FINAL)/conv_tile.lef: $(TILE_FINAL)/conv_tile_slow.lib

$(TILE_FINAL)/conv_tile.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(TILE_FINAL)/conv_tile_shift.sdc: constraints/conv_tile_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

tile-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_FINAL)/conv_tile_$(corner).lib $(TILE_FINAL)/conv_tile_$(corner).spef) \
            $(TILE_FINAL)/conv_tile.lef $(TILE_FINAL)/conv_tile.sdc $(TILE_FINAL)/conv_tile_shift.sdc
	@ls $(TILE_FINAL)

# placed timing, size and flavours
$(TILE_BUILD)/reports/placed.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/report_timing.tcl
	@mkdir -p $(@D)
	@DATABASE=$< REPORT=$@.new LIBS="$(ASAP7_SS_LIBS)" SDC=$(TILE_SDC) RC=$(ASAP7_PLATFORM)/setRC.tcl \
	  $(call layout_script,flow/common/report_timing.tcl) > $(@D)/placed_paths.rpt 2>&1 \
	  || { tail -20 $(@D)/placed_paths.rpt; exit 1; }
	@mv $@.new $@
	@cat $@

tile-place: $(TILE_BUILD)/reports/placed.rpt

# floorplan and scan targets, and the sliced flops on their sites
tile-check: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_BUILD)/reports
	@status=0; \
	CHECK_STAGE=floorplan CHECK_DEF=$(TILE_RESULTS)/2_floorplan.def CHECK_CONFIG=$(TILE_CONFIG) CHECK_LEFS="$(TILE_LEFS)" \
	  $(call layout_script,scripts/check_floorplan.tcl) > $(TILE_BUILD)/reports/check_outline.log 2>&1 || status=1; \
	CHECK_STAGE=placed CHECK_DEF=$(TILE_RESULTS)/3_place.def CHECK_CONFIG=$(TILE_CONFIG) CHECK_LEFS="$(TILE_LEFS)" \
	CHECK_SCAN_ORDER=$(or $(TILE_SCAN_ORDER),bands) \
	  $(call layout_script,scripts/check_floorplan.tcl) > $(TILE_BUILD)/reports/check_floorplan.log 2>&1 || status=1; \
	CHECK_SITES=$(TILE_RESULTS)/slicing_sites.tsv CHECK_DEF=$(TILE_RESULTS)/3_place.def CHECK_LEFS="$(TILE_LEFS)" \
	  $(call layout_script,scripts/check_slicing.tcl) > $(TILE_BUILD)/reports/check_slicing.log 2>&1 || status=1; \
	grep -h -v '^read \|^\[INFO\|^generated-by' $(TILE_BUILD)/reports/check_outline.log \
	  $(TILE_BUILD)/reports/check_floorplan.log $(TILE_BUILD)/reports/check_slicing.log; \
	exit $$status

# equivalence of the placed, stitched netlist with the RTL, in functional mode
TILE_EQUIV := $(TILE_BUILD)/equivalence

tile-equivalence: $(TILE_RESULTS)/3_place.odb
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	@$(call equivalence_reference,$(TILE),$(TILE_EQUIV)/in/ref.v,$(TILE_RTL),scan_out) > $(TILE_EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(TILE_EQUIV)/reference.log; exit 1; }
	@DATABASE=$(TILE_RESULTS)/3_place.odb NETLIST=$(TILE_EQUIV)/in/net.v REMOVED_PORTS=scan_out \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(TILE_EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(TILE_EQUIV)/netlist.log; exit 1; }
	@cp -r $(TILE_BUILD)/synth/stages $(TILE_EQUIV)/in/stages
	$(call equivalence,$(TILE_EQUIV),$(TILE),$(TILE_CLOCKS),scan_en: 0)

# the placed layout for signoff's early checks
tile-early: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_BUILD)/early
	cp $(TILE_RESULTS)/3_place.def $(TILE_BUILD)/early/conv_tile.def
	@echo "early layout: $(TILE_BUILD)/early/conv_tile.def"
