TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

export DESIGN_NAME = santolina_conv
export DESIGN_NICKNAME = santolina_conv
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# netlist and constraints, put into the results folder by top.mk
export VERILOG_FILES = $(TOP_BUILD)/synth/santolina_conv.v
export SDC_FILE = $(TOP_SDC)

# slow and fast corners, tile views from its placed database
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BUILD)/views/conv_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BUILD)/views/conv_tile_fast.lib
export ADDITIONAL_LIBS = $(TOP_BUILD)/views/conv_tile_slow.lib
export ADDITIONAL_LEFS = $(TOP_BUILD)/views/conv_tile.lef
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl

# floorplan: the L, its pins, the tiles and the grid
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
