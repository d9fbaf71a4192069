# release 1.4: hold repaired again on the extracted wires of the routed level,
# since routing moved the worst ends up to 10 ps from the estimate at global
# route
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)] && $::env(LAYOUT_ROUTED_REPAIR_TCL) ne ""} {
  set_propagated_clock [all_clocks]
  # release 1.5: the port delays take each corner's own reference register
  # on the extracted wires
  if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
    set ::clock_tree_built 1
    read_sdc $::env(TILE_FLOW_SDC)
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] ../common/open_extraction.tcl]
    extract_routed_wires
    source [file join [file dirname [info script]] ../common/port_references.tcl]
    reference_ports_by_corner
  }
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)

  # release 1.6: hold repaired once more on the open extractor's wires,
  # which sign-off reads
  source [file join [file dirname [info script]] ../common/open_extraction.tcl]
  if {[open_extraction_set]} {
    source $::env(OPEN_ROUTED_REPAIR_TCL)
  }
}
