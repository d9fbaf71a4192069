TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = conv_tile
export DESIGN_NICKNAME = conv_tile
export PLATFORM = asap7
export WORK_HOME = $(TILE_PROJECT_DIR)/build/conv_tile

# synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/conv_tile.v
export SDC_FILE = $(TILE_PROJECT_DIR)/constraints/conv_tile_func.sdc
export TILE_SDC_FILES = $(TILE_PROJECT_DIR)/constraints/conv_tile_func.sdc \
                        $(TILE_PROJECT_DIR)/constraints/conv_tile_shift.sdc

# slow corner and the three flavours that synthesis mixes, of which the first gives taps and fill
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# every repair after the floorplan sees the slow and the fast corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/set_rc.tcl

# floorplan: a square core sized from the scan netlist, with the growth from
# the scan netlist to routing (15% until measured) at 58% utilization
export TILE_GROWTH = 1.15
export TILE_UTILIZATION = 0.58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl

# placement
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/slicing.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/flow_checks.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/repair.tcl

# clock tree: the port budgets follow the tree, so timing is repaired only
# after the hook has read the constraints again. hold inside a tile reads 4 to
# 6 ps worse in flat timing at the top, and routing took about 5 ps of the
# margin that repair leaves, hence 10 ps. the 1.15 GHz grade sets 8 ps
# (TILE_HOLD_SLACK_MARGIN): most hold buffers pad scan-chain links, and at
# 10 ps they filled the outline to 58.35%.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_gates.tcl
export TILE_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = $(or $(TILE_HOLD_SLACK_MARGIN),10)
# with estimates from the extraction rules the repair lands where it aims,
# so setup is repaired to TILE_SETUP_SLACK_MARGIN (ps) to keep the slack that
# the heavier estimates left before
export SETUP_SLACK_MARGIN = $(or $(TILE_SETUP_SLACK_MARGIN),0)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_gate.tcl
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_repair.tcl
export TILE_ROUTE_GATE_SETUP_PS = -20
# asap7 has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report with the extracted wires read at each corner
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final_timing.tcl

# scan: chains 0 to 10 on the core clock, chain 11 on the ring clock
export TILE_SCAN_CHAINS = 12
export TILE_SCAN_CLOCKS = clk 11 ring_clk 1
export TILE_SCAN_MAX_FLOPS = 500
export TILE_SCAN_BUFFER = BUFx4_ASAP7_75t_R
export TILE_SCAN_FANOUT = 12
# bands of height (releases 1.0 to 1.2) or clock-gate branches (release 1.3)
export TILE_SCAN_ORDER ?= bands

# release 1.4's repair settings, read by the hooks
export ELECTRICAL_ALL_NETS
export LAYOUT_HOLD_REPAIR_TCL
export LAYOUT_ROUTED_REPAIR_TCL
export TILE_ESTIMATES_TCL
# release 1.5: port delays from each corner's own reference register
export PORT_REFERENCE_BY_CORNER
export PORT_OUTPUT_TIMING_TCL
# the flow keeps the repair margins from the routing stage, so the routed
# repair gets them under names of its own
export ROUTED_SETUP_SLACK_MARGIN = $(or $(SETUP_SLACK_MARGIN),0)
export ROUTED_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)

# release 1.6: routed wires extracted by the open extractor, as sign-off
# extracts them (ROUTED_EXTRACTION=open), and a last hold round on them
# (OPEN_ROUTED_REPAIR_TCL) to the margin TILE_OPEN_HOLD_MARGIN (ps)
export ROUTED_EXTRACTION
export OPEN_ROUTED_REPAIR_TCL
export OPEN_HOLD_SLACK_MARGIN = $(TILE_OPEN_HOLD_MARGIN)
