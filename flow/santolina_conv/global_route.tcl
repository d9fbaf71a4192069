# capacity kept free on each layer for the detailed router; M6 and M7
# carry the beats and slot sums over the tiles
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# settings of the router's own, kept with the tools
source $::env(TOP_ROUTE_TOOL_TCL)

# release 1.4 repairs the nets under case analysis too
if {[info exists ::env(ELECTRICAL_ALL_NETS)] && $::env(ELECTRICAL_ALL_NETS) eq "1"} {
  source [file join [file dirname [info script]] ../common/electrical.tcl]
}

# release 1.4: hold repair pads only the ends that miss the margin
if {[info exists ::env(LAYOUT_HOLD_REPAIR_TCL)] && $::env(LAYOUT_HOLD_REPAIR_TCL) ne ""} {
  source $::env(LAYOUT_HOLD_REPAIR_TCL)
}

# release 1.5: the port delays take each corner's own reference register on
# the global route's wires, just before the repair
if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
  source [file join [file dirname [info script]] ../common/port_references.tcl]
  reference_ports_before_repair "
    source [file join [file dirname [info script]] repair_constraints.tcl]
    estimate_parasitics -global_routing
  "
}
