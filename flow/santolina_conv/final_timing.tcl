source [file join [file dirname [info script]] corners.tcl]

# release 1.6: the final wires extracted as sign-off extracts them, in place
# of the router's own file
source [file join [file dirname [info script]] ../common/open_extraction.tcl]
if {[open_extraction_set]} {
  open_extraction $::env(RESULTS_DIR)/6_final.spef
}

# the flow reads the extracted wires once, which leaves the fast corner's hold
# a few ps off, so each corner reads them again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# release 1.4 reads the constraints again on the extracted wires, as sign-off
# does, so that the port delays count from the mean arrival of this layout
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)] && $::env(LAYOUT_ROUTED_REPAIR_TCL) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# release 1.5: each corner's own reference registers, as sign-off takes them,
# and every port's worst setup and hold slack in REPORTS_DIR/6_port_slack.tsv
if {[info exists ::env(PORT_REFERENCE_BY_CORNER)] && $::env(PORT_REFERENCE_BY_CORNER) eq "1"} {
  source [file join [file dirname [info script]] ../common/port_references.tcl]
  source [file join [file dirname [info script]] ../common/port_slack.tcl]
  reference_ports_by_corner
  report_port_slack $::env(REPORTS_DIR)/6_port_slack.tsv
}
report_corners 6_final
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3

# slew, capacitance and fanout of every net, case analysis lifted
if {[info exists ::env(ELECTRICAL_ALL_NETS)] && $::env(ELECTRICAL_ALL_NETS) eq "1"} {
  source [file join [file dirname [info script]] ../common/electrical.tcl]
  report_electrical $::env(REPORTS_DIR)/6_electrical.rpt
  puts [read [open $::env(REPORTS_DIR)/6_electrical.rpt]]
}
