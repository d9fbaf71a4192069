TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

export DESIGN_NAME = santolina_conv
export DESIGN_NICKNAME = santolina_conv
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# netlist and constraints, put into the results folder by top.mk
export VERILOG_FILES = $(TOP_BUILD)/synth/santolina_conv.v
export SDC_FILE = $(TOP_SDC)

# slow and fast corners; the tile's views come from its routed layout once
# that exists, else from its placed database (TOP_TILE_VIEWS, set by top.mk)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/conv_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/conv_tile_fast.lib
export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/conv_tile_slow.lib
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/conv_tile.lef
export ADDITIONAL_GDS = $(wildcard $(TOP_TILE_VIEWS)/conv_tile.gds)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl
export SKIP_REPORT_METRICS = 1

# floorplan: the L, its pins, the tiles and the grid
export TOP_ARM_UM
# width of the strip of an arm, next to the tiles, that holds a group's stages
export TOP_FENCE_UM = 8
-include $(TOP_BUILD)/outline.mk
export DIE_AREA
export CORE_AREA
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/tiles.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/repair.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# scan: the flops are swapped by floorplan.tcl and stitched after global
# placement into chains 144 to 159 on the core clock and 160 on the ring clock
export TOP_SCAN_FIRST_CHAIN = 144
export TOP_SCAN_CHAINS = 17
export TOP_SCAN_CLOCKS = clk 16 ring_clk 1
export TOP_SCAN_MAX_FLOPS = 500
export TOP_SCAN_BUFFER = BUFx4_ASAP7_75t_R
export TOP_SCAN_FANOUT = 24
export TOP_SCAN_OUT_GATE = AND2x2_ASAP7_75t_R
export TOP_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
# wedges (releases 1.0 to 1.2) or clock-gate branches (release 1.3)
export TOP_SCAN_ORDER ?= wedges

# clock tree: the port budgets follow the tree, so timing is repaired only
# after the hook has read the constraints again
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/gated_trees.tcl
export TOP_GATE_SPAN = 50
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(TOP_SDC)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
# release 1.3 sets TOP_HOLD_SLACK_MARGIN to 12 ps: routing took about 2 ps
# of the margin on the top's scan links
export HOLD_SLACK_MARGIN = $(or $(TOP_HOLD_SLACK_MARGIN),10)
# hold repair stops short of a path's setup margin. release 1.3 keeps
# TOP_SETUP_SLACK_MARGIN (ps) on every path, since the global-route estimate
# had hold repair string up to 11 buffers on the input ports, where the
# extracted layout showed 100 ps of hold slack to spare.
export SETUP_SLACK_MARGIN = $(or $(TOP_SETUP_SLACK_MARGIN),0)

# routing: signals on M2 to M7, the mesh alone on M8 and M9
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export TOP_ROUTE_TOOL_TCL = $(abspath $(TOP_FLOW_DIR)/../../tools/top_route.tcl)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_report.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
# asap7 has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report with the extracted wires read at each corner
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl

# release 1.4's repair settings, read by the hooks
export ELECTRICAL_ALL_NETS
export TOP_ESTIMATES_TCL
export LAYOUT_HOLD_REPAIR_TCL
export LAYOUT_ROUTED_REPAIR_TCL
# release 1.5: port delays from each corner's own reference register
export PORT_REFERENCE_BY_CORNER
export PORT_OUTPUT_TIMING_TCL
# the flow keeps the repair margins from the routing stage, so the routed
# repair gets them under names of its own
export ROUTED_SETUP_SLACK_MARGIN = $(or $(SETUP_SLACK_MARGIN),0)
# the routed repair takes TOP_ROUTED_HOLD_MARGIN (ps) where set: sign-off read
# the top's worst ends about 5 ps below the flow's extracted view
export ROUTED_HOLD_SLACK_MARGIN = $(or $(TOP_ROUTED_HOLD_MARGIN),$(HOLD_SLACK_MARGIN))

# release 1.6: routed wires extracted by the open extractor, as sign-off
# extracts them (ROUTED_EXTRACTION=open), and a last hold round on them
# (OPEN_ROUTED_REPAIR_TCL) to the margin TOP_OPEN_HOLD_MARGIN (ps)
export ROUTED_EXTRACTION
export OPEN_ROUTED_REPAIR_TCL
export OPEN_HOLD_SLACK_MARGIN = $(TOP_OPEN_HOLD_MARGIN)
