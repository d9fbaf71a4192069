# release 1.4: hold repaired again on the extracted wires of the routed level,
# since routing moved the worst ends up to 10 ps from the estimate at global
# route. the port delays are read again against the mean clock arrival on
# these wires, as sign-off reads them: the register chosen after the tree sat
# up to 10 ps early at the fast corner, which hid as much hold at the ports.
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)] && $::env(LAYOUT_ROUTED_REPAIR_TCL) ne ""} {
  source [file join [file dirname [info script]] ../common/open_extraction.tcl]
  extract_routed_wires
  source [file join [file dirname [info script]] repair_constraints.tcl]
  if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
    extract_routed_wires
    source [file join [file dirname [info script]] ../common/port_references.tcl]
    reference_ports_by_corner
  }
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)

  # release 1.6: the router's own rounds read the spine's deep clock leaves
  # early, so hold is repaired once more on the open extractor's wires
  if {[open_extraction_set]} {
    source $::env(OPEN_ROUTED_REPAIR_TCL)
  }
}
