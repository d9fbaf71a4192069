include $(dir $(lastword $(MAKEFILE_LIST)))../../tools/tools.mk

BUILD ?= build
TILE := conv_tile
TILE_CONFIG := flow/conv_tile/config.mk
TILE_BUILD := $(BUILD)/conv_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/conv_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs/stages

TILE_RTL := rtl/santolina_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/conv_tile_func.sdc
TILE_SDC_FILES := constraints/conv_tile_func.sdc constraints/conv_tile_shift.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/conv_tile.v
TILE_CLOCKS := clk ring_clk
TILE_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)

.PHONY: tile-synth tile-place tile-check tile-equivalence tile-early FORCE

# a stage runs again only when the content of its inputs changes: it depends on
# a stamp with the sums of its inputs and settings, which is rewritten only when
# these differ from the last run
$(TILE_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TILE_$*_INPUTS); echo "$(TILE_$*_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(TILE_STAMPS)/floorplan.sum: $(TILE_NETLIST)
$(TILE_STAMPS)/place_skip_io.sum: $(TILE_RESULTS)/2_floorplan.odb
$(TILE_STAMPS)/place_pins.sum: $(TILE_RESULTS)/3_1_place_gp_skip_io.odb
$(TILE_STAMPS)/place_global.sum: $(TILE_RESULTS)/3_2_place_iop.odb
$(TILE_STAMPS)/place_repair.sum: $(TILE_RESULTS)/3_3_place_gp.odb
$(TILE_STAMPS)/place_detail.sum: $(TILE_RESULTS)/3_4_place_resized.odb

# runs one stage of the flow, logs it and writes the stage's DEF beside its database
# $(call tile_layout_stage,NAME,TARGETS,DATABASE)
define tile_layout_stage
	@mkdir -p $(TILE_LOGS)
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	$(call layout_step,$(TILE_CONFIG),$(2),DONT_USE_CELLS='$(ASAP7_DONT_USE)') > $(TILE_LOGS)/$(1).log 2>&1 \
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
TILE_COMMON_INPUTS = $(TILE_CONFIG) flow/common/scan.tcl flow/common/write_def.tcl tools/tools.mk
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
TILE_place_pins_INPUTS = $(TILE_RESULTS)/3_1_place_gp_skip_io.odb $(TILE_COMMON_INPUTS) flow/conv_tile/pins.tcl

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
